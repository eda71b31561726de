# Threshold recovery: LVT cells back to RVT while setup keeps a floor
#
# Every LVT cell outside the clock network is tried, the one with the most setup
# slack at its output first. A cell keeps its RVT twin if the worst setup slack
# through its output stays at or above the floor; otherwise it goes back. The two
# flavours of a cell share their layout, so no wire moves. Each swap is timed
# incrementally on the parasitics that the timer holds, which must be extracted.

proc lvt_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_L $master_name] && ![regexp {^(FILL|DECAP|TAP)} $master_name]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc output_pins {inst} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}

# Worst setup slack over a cell's outputs, in ps; a huge value where nothing is timed
proc output_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_threshold {floor} {
  set db [ord::get_db]
  set before_worst [sta::worst_slack -max]
  set before_slew [sta::max_slew_check_slack]
  set before_cap [sta::max_capacitance_check_slack]
  if {$before_worst < $floor} {
    puts "threshold recovery: worst setup slack [format %.1f $before_worst] ps is under the floor of $floor ps, no swap tried"
    return
  }

  set candidates {}
  set clock_cells 0
  foreach inst [lvt_cells] {
    set pins [output_pins $inst]
    set is_clock 0
    foreach pin $pins {
      if {[sta::is_clock $pin]} {
        set is_clock 1
      }
    }
    if {$is_clock} {
      incr clock_cells
      continue
    }
    set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _R]]
    if {$twin eq "NULL"} {
      continue
    }
    lappend candidates [list $inst [output_slack $pins] [[$inst getMaster] getName] [$twin getName]]
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]

  set swapped {}
  set kept 0
  foreach candidate $candidates {
    lassign $candidate inst slack lvt rvt
    set cell [get_cells [$inst getName]]
    replace_cell $cell $rvt
    if {[output_slack [output_pins $inst]] < $floor} {
      replace_cell $cell $lvt
      incr kept
    } else {
      lappend swapped [list $inst $lvt]
    }
  }

  # Swaps also change the load that a cell's drivers see: undo the last ones while
  # the design as a whole misses the floor or a limit that it met before.
  proc recovery_broken {floor before_slew before_cap} {
    return [expr {[sta::worst_slack -max] < $floor \
      || ([sta::max_slew_check_slack] < 0 && $before_slew >= 0) \
      || ([sta::max_capacitance_check_slack] < 0 && $before_cap >= 0)}]
  }
  set undone 0
  while {[llength $swapped] && [recovery_broken $floor $before_slew $before_cap]} {
    lassign [lindex $swapped end] inst lvt
    replace_cell [get_cells [$inst getName]] $lvt
    set swapped [lrange $swapped 0 end-1]
    incr undone
  }
  if {[recovery_broken $floor $before_slew $before_cap]} {
    error "threshold recovery: the design misses the floor of $floor ps or a limit with every swap undone"
  }
  puts [format "threshold recovery: %d LVT cells outside the clock tree, %d to RVT, %d kept for setup, %d undone;\
    %d LVT clock-tree cells left as built; worst setup slack %.1f ps (floor %.1f), before %.1f" \
    [llength $candidates] [llength $swapped] $kept $undone $clock_cells [sta::worst_slack -max] $floor $before_worst]
}
