# Spare cell groups for metal-only changes
# Sourced by the placement stage once the cells are legally placed. Each group
# takes the free sites nearest its anchor and is locked, so that the clock tree
# and the repairs work around it without moving it, and dont_touch, so that no
# repair sizes or removes it. Every input of a group is tied low by the group's
# own tie cell and no output is connected. doc/floorplan.rst derives the mix,
# the pitch and the count.

set spare_mix {
  INVx2_ASAP7_75t_R inv 3
  NAND2xp5_ASAP7_75t_R nand2 2
  NOR2xp67_ASAP7_75t_R nor2 2
  XOR2xp5_ASAP7_75t_R xor2 1
  XNOR2xp5_ASAP7_75t_R xnor2 1
  AOI21xp5_ASAP7_75t_R aoi21 1
  OAI21xp5_ASAP7_75t_R oai21 1
  AOI22xp5_ASAP7_75t_R aoi22 1
  AO22x1_ASAP7_75t_R select 1
  HAxp5_ASAP7_75t_R half_adder 1
  FAx1_ASAP7_75t_R full_adder 4
  BUFx2_ASAP7_75t_R buffer 2
  HB1xp67_ASAP7_75t_R delay 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch_x [setting spares,pitch_x 27.0]
set spare_pitch_y [setting spares,pitch_y 24.12]
set spare_reach [setting spares,reach 20.0]
set spare_sample_step 2.0
set spare_units [setting spares,units {u_csr u_release u_dispatch}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Row segments and soft blockages
# The floorplan cuts the rows around the macros, so the row segments outside the
# channels' soft blockages are the standard-cell area.
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc in_channel {x y} {
  foreach box $::channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
}
set row_levels [lsort -integer [dict keys $rows_at]]

proc row_at {x y} {
  if {![dict exists $::rows_at $y]} {
    return ""
  }
  foreach row [dict get $::rows_at $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

# Sample points of the standard-cell area, every 2 um along every fourth row
set samples {}
set step [expr {round($spare_sample_step * $dbu)}]
foreach y [lrange $row_levels 0 end] {
  if {[lsearch -sorted -integer $row_levels $y] % 4 != 0} {
    continue
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      if {![in_channel $x $y]} {
        lappend samples [list $x $y]
      }
    }
  }
}

proc nearest_sample {x y {x0 ""} {y0 ""} {x1 ""} {y1 ""}} {
  set best ""
  set best_distance ""
  foreach sample $::samples {
    lassign $sample sx sy
    if {$x0 ne "" && ($sx < $x0 || $sx >= $x1 || $sy < $y0 || $sy >= $y1)} {
      continue
    }
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sample
      set best_distance $distance
    }
  }
  return $best
}

# Anchors
# One group in each cell of a lattice over the core, at the cell's centre or at the
# nearest point of standard-cell area inside that lattice cell. The lattice cell's
# half diagonal is 18.1 um, within the 20 um reach.
set anchors {}
set pitch_x [expr {round($spare_pitch_x * $dbu)}]
set pitch_y [expr {round($spare_pitch_y * $dbu)}]
for {set y0 [$core yMin]} {$y0 < [$core yMax]} {incr y0 $pitch_y} {
  for {set x0 [$core xMin]} {$x0 < [$core xMax]} {incr x0 $pitch_x} {
    set x1 [expr {min($x0 + $pitch_x, [$core xMax])}]
    set y1 [expr {min($y0 + $pitch_y, [$core yMax])}]
    set found [nearest_sample [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
    if {$found ne ""} {
      lappend anchors [list lattice {*}$found]
    }
  }
}

# Coverage: every sample within the reach of an anchor; a sample left out gets an
# anchor of its own
set reach [expr {$spare_reach * $dbu}]
proc uncovered {} {
  foreach sample $::samples {
    lassign $sample sx sy
    set covered 0
    foreach anchor $::anchors {
      if {hypot([lindex $anchor 1] - $sx, [lindex $anchor 2] - $sy) <= $::reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return $sample
    }
  }
  return ""
}
while {[set sample [uncovered]] ne ""} {
  lappend anchors [list cover {*}$sample]
}

# Extra groups at the placed centre of the units that a register change most likely
# touches: configuration and status, release and grants, dispatch
foreach unit $spare_units {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "spare cells: no placed cell of $unit"
  }
  set found [nearest_sample [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lappend anchors [list $unit {*}$found]
}

# Occupied sites: every placed cell, on each row level
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free place for a cell on a row segment nearest to x, or an empty list
proc free_x {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set spans {}
  if {[dict exists $::taken [$box yMin]]} {
    set spans [lsort -integer -index 0 [dict get $::taken [$box yMin]]]
  }
  set best ""
  set left $origin
  foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
    lassign $span start end
    set start [expr {min($start, [$box xMax])}]
    set first [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
    set last [expr {$start - $width}]
    if {$last >= $first} {
      set want [expr {$origin + (($x - $origin) / $site) * $site}]
      set at [expr {min(max($want, $first), $origin + (($last - $origin) / $site) * $site)}]
      if {$at >= $first && ($best eq "" || abs($at - $x) < abs($best - $x))} {
        set best $at
      }
    }
    set left [expr {max($left, $end)}]
  }
  return $best
}

# Groups
# Each cell of a group takes the free sites nearest to the group's anchor, within
# eight rows above or below it, so that the placement around it stays as it was.
set spare_count 0
set group_index 0
set group_report {}
foreach anchor $anchors {
  lassign $anchor origin ax ay
  set group [format "spare_g%02d" $group_index]
  set cells {}
  foreach {master_name kind count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master_name ${group}_${kind}$index]
    }
  }
  lappend cells [list $spare_tie ${group}_tie]

  set level [lsearch -sorted -integer $row_levels $ay]
  set placed {}
  set spread 0
  foreach cell $cells {
    lassign $cell master_name name
    set master [$db findMaster $master_name]
    set width [$master getWidth]
    set best ""
    for {set offset -8} {$offset <= 8} {incr offset} {
      set row_level [expr {$level + $offset}]
      if {$row_level < 0 || $row_level >= [llength $row_levels]} {
        continue
      }
      set y [lindex $row_levels $row_level]
      foreach row [dict get $rows_at $y] {
        set at [free_x $row $ax $width]
        if {$at eq ""} {
          continue
        }
        set distance [expr {abs($at + $width / 2 - $ax) + abs($y - $ay)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $at $y]
        }
      }
    }
    if {$best eq ""} {
      error "spare cells: group $group at ([expr {$ax / double($dbu)}], [expr {$ay / double($dbu)}]) has no room for $name"
    }
    lassign $best distance row at y
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $at $y
    $inst setPlacementStatus LOCKED
    dict lappend taken $y [list $at [expr {$at + $width}]]
    lappend placed $inst
    set spread [expr {max($spread, $distance)}]
  }
  set cells {}
  if {[llength $cells] > 0} {
    error "spare cells: group $group at ([expr {$ax / double($dbu)}], [expr {$ay / double($dbu)}]) has no room for [llength $cells] cells"
  }

  # Tie every input low
  set tie [$block findInst ${group}_tie]
  set tie_net [odb::dbNet_create $block ${group}_tie_low]
  [$tie findITerm L] connect $tie_net
  foreach inst $placed {
    if {$inst eq $tie} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  foreach inst $placed {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr spare_count [llength $placed]
  lappend group_report [format "%s  %-10s %8.2f %8.2f  %2d cells, farthest %.1f um from the anchor" $group $origin \
    [expr {$ax / double($dbu)}] [expr {$ay / double($dbu)}] [llength $placed] [expr {$spread / double($dbu)}]]
  incr group_index
}
global_connect

# Worst distance from the standard-cell area to a group
set worst 0.0
foreach sample $samples {
  lassign $sample sx sy
  set nearest ""
  foreach anchor $anchors {
    set distance [expr {hypot([lindex $anchor 1] - $sx, [lindex $anchor 2] - $sy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
}

file mkdir $::env(RESULTS_DIR)/reports
set channel [open $::env(RESULTS_DIR)/reports/spares.rpt w]
puts $channel "spare groups: $group_index, spare cells: $spare_count (tie cells included)"
puts $channel [format "standard-cell area sampled at %d points; farthest from a group: %.1f um" \
  [llength $samples] [expr {$worst / $dbu}]]
puts $channel [join $group_report \n]
close $channel
puts "spare cells: $group_index groups, $spare_count cells, farthest point [format %.1f [expr {$worst / $dbu}]] um from a group"
