# Scan chains ordered by clock arrival once the tree is built
#
# The place stage stitches each chain by location, before any clock tree exists,
# so neighbours on a chain can hang on leaves of the tree whose clocks differ by
# tens of ps, and each shift path from an early to a late clock needs hold delay
# cells. Once the tree is built, each chain keeps its flops, its first and its last
# flop, but the flops between them are ordered by their clock arrival, latest
# first, in bins of a few ps; within a bin they go by location. A shift path then
# runs from a later or equal clock to an earlier one, except within a bin. A
# synchronizer's first stage stays just ahead of its second stage.

# Scan flops whose SI a net drives, directly or through buffers and pairs of
# inverters that the placement's repair put in
proc si_loads {net {depth 0} {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF} $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      if {!$inverted} {
        lappend found $inst
      }
    } elseif {$depth < 8 && [regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set flips [expr {[regexp {^(CK)?INV} $master_name] ? !$inverted : $inverted}]
        lappend found {*}[si_loads $out [expr {$depth + 1}] $flips]
      }
    }
  }
  return $found
}

# Flops of one chain, in order, from its scan input port, through any buffers
# that the placement's repair put between them
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set seen [dict create]
  while {$net ne "NULL"} {
    set next [si_loads $net]
    if {[llength $next] != 1} {
      break
    }
    set next [lindex $next 0]
    if {[dict exists $seen $next]} {
      error "scan order: chain $index runs into a loop at [$next getName]"
    }
    dict set seen $next 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Buffers and inverters that drive nothing once the chains are stitched again are
# removed. Spare cells, which drive nothing by design, are dont_touch and stay.
proc remove_idle_buffers {} {
  set removed 0
  while {1} {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || ([llength [$out getITerms]] <= 1 && [llength [$out getBTerms]] == 0)} {
        lappend idle [list $inst $out]
      }
    }
    if {![llength $idle]} {
      return $removed
    }
    foreach entry $idle {
      lassign $entry inst out
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
    }
  }
}

# Chain lengths that the place stage reported
proc reported_lengths {} {
  set lengths [dict create]
  set channel [open $::env(RESULTS_DIR)/reports/scan_chains.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain\s+(\d+)\s+\S+\s+(\d+) flops} $line -> chain length]} {
      dict set lengths $chain $length
    }
  }
  close $channel
  return $lengths
}

proc clock_arrival {inst} {
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  return [expr {$arrival eq "" ? 0.0 : $arrival}]
}

proc order_chains {chains bin_ps} {
  set block [ord::get_db_block]
  set report {}
  set lengths [reported_lengths]
  for {set index 0} {$index < $chains} {incr index} {
    set flops [chain_flops $index]
    if {[llength $flops] != [dict get $lengths $index]} {
      error "scan order: chain $index traced to [llength $flops] flops, the place stage reported [dict get $lengths $index]"
    }
    # Units: a synchronizer's first stage goes with the flop after it.
    set units {}
    for {set at 0} {$at < [llength $flops]} {incr at} {
      set inst [lindex $flops $at]
      if {[string first first_stage [$inst getName]] >= 0} {
        lappend units [list $inst [lindex $flops [incr at]]]
      } else {
        lappend units [list $inst]
      }
    }
    set first [lindex $units 0]
    set last [lindex $units end]
    set keyed {}
    foreach unit [lrange $units 1 end-1] {
      set lead [lindex $unit end]
      set box [$lead getBBox]
      set bin [expr {int(floor([clock_arrival $lead] / $bin_ps))}]
      lappend keyed [list $unit $bin [$box yMin] [$box xMin]]
    }
    # Latest bin first; within a bin by location, alternating south and north so
    # that one bin ends near where the next begins.
    set ordered {}
    set bins [lsort -integer -decreasing -unique [lmap entry $keyed {lindex $entry 1}]]
    set southward 1
    foreach bin $bins {
      set members [lsearch -all -inline -index 1 -integer $keyed $bin]
      set members [lsort -integer -index 2 [expr {$southward ? "-decreasing" : "-increasing"}] $members]
      foreach entry $members {
        lappend ordered [lindex $entry 0]
      }
      set southward [expr {!$southward}]
    }
    set order [concat $first {*}$ordered $last]
    if {[llength $order] != [llength $flops]} {
      error "scan order: chain $index lost flops ([llength $order] of [llength $flops])"
    }
    # Stitch again: each SI from the QN of the flop before it
    set previous [[[lindex $order 0] findITerm SI] getNet]
    set hops_later 0
    set last_arrival ""
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set arrival [clock_arrival $inst]
      if {$last_arrival ne "" && $arrival > $last_arrival + $bin_ps} {
        incr hops_later
      }
      set last_arrival $arrival
    }
    lappend report [format "chain %2d: %4d flops, %3d arrival bins, %2d shift paths to a later bin" \
      $index [llength $order] [llength $bins] $hops_later]
  }
  set removed [remove_idle_buffers]
  puts "scan order by clock arrival, bins of $bin_ps ps; $removed buffers left idle were removed:"
  puts [join $report \n]
}
