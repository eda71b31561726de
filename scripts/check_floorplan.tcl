# Floorplan and scan targets, held against the placed design and the flow's settings
source $::env(FLOW_DIR)/lib.tcl

# PLACED_DB names another database, such as the floorplan's, which has no chains.
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]

read_platform
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

proc judge {name passed detail} {
  global failures
  puts [format "%-4s %-18s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    lappend failures $name
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Part
# The part qdu is release 2.0's layout, with its outline held; qdu_c is the compact
# derivative, whose outline the flow derives from the macro stack; qdu_s is the
# sixteen-bank derivative, whose outline the flow derives from its own netlist.
set part [expr {[info exists ::env(PART)] ? $::env(PART) : "qdu"}]
if {$part ni {qdu qdu_c qdu_s}} {
  error "unknown part $part"
}

# Utilization at the floorplan, as that stage recorded it, and now
set recorded [odb::dbDoubleProperty_find $block floorplan_utilization_pct]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {100.0 * $used / $core_width / $core_height}]
if {$recorded eq "NULL"} {
  judge utilization 0 "no floorplan figure in the database"
} else {
  set utilization [$recorded getValue]
  puts [format "info utilization %.1f%% at the floorplan, %.1f%% now%s" $utilization $placed_utilization \
    [expr {$part eq "qdu" ? " (53.0% when the outline was set)" : ""}]]
}

set aspect [expr {$core_width / $core_height}]
if {$part eq "qdu_s"} {
  # Outline of the sixteen-bank derivative: whole sites by whole eight-row blocks, 3:2
  # with the long side west to east, and 52% to 55% utilization at the floorplan
  set site [[lindex [$block getRows] 0] getSite]
  set sites [expr {double([$core dx]) / [$site getWidth]}]
  set rows [expr {double([$core dy]) / [$site getHeight]}]
  set whole [expr {[$core dx] % [$site getWidth] == 0 && [$core dy] % (8 * [$site getHeight]) == 0}]
  set start [expr {$recorded eq "NULL" ? 0.0 : [$recorded getValue]}]
  judge outline [expr {$whole && abs($aspect - 1.5) <= 0.05 && $start >= 52.0 && $start <= 55.0}] \
    [format "core %.3f x %.3f um (%g sites, %g rows), %.2f:1 west to east, %.1f%% at the floorplan (52%% to 55%%)" \
      $core_width $core_height $sites $rows $aspect $start]
} elseif {$part eq "qdu"} {
  # Outline, held at the signed-off 4004 sites by 536 rows
  set held [expr {abs($core_width - 216.216) < 0.001 && abs($core_height - 144.72) < 0.001}]
  judge outline [expr {$held && abs($aspect - 1.5) <= 0.05}] \
    [format "%.3f x %.3f um (216.216 x 144.720 held), %.2f:1 west to east" $core_width $core_height $aspect]
} else {
  # Outline of the derivative: release 2.0's core width, a core height of whole
  # eight-row blocks, long side west to east, and a die of at most 28,000 um2
  set die [$block getDieArea]
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  set rows [expr {round($core_height / 0.27)}]
  set width_held [expr {abs($core_width - 216.216) < 0.001}]
  judge outline [expr {$width_held && $rows % 8 == 0 && $aspect > 1.0 && $die_area <= 28000.0}] \
    [format "core %.3f x %.3f um (%d rows), die %.1f um2 (at most 28,000), %.2f:1 west to east" \
      $core_width $core_height $rows $die_area $aspect]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend macro_faults "[$inst getName] not fixed"
  }
  if {[um [$box xMin]] < $core_lx || [um [$box yMin]] < $core_ly || [um [$box xMax]] > $core_ux || [um [$box yMax]] > $core_uy} {
    lappend macro_faults "[$inst getName] outside the core"
  }
  if {abs([um [$box xMax]] - $core_ux) < 14.0} {
    lappend macro_faults "[$inst getName] within 14 um of the east edge"
  }
}

# Keep-outs
# A macro's west or east edge is flush with the core edge, or faces another macro
# across a gap that the two 1 um keep-out halos cover, or leaves at least 14 um, since
# shorter rows get no tap. A gap to the north or south holds rows whose length is set
# by what lies west and east of them, so the taps rule below judges those. No cell
# overlaps a macro.
set halo 1.0
foreach inst $macros {
  set box [$inst getBBox]
  foreach side {west east south north} {
    switch $side {
      west {set gap [expr {[um [$box xMin]] - $core_lx}]}
      east {set gap [expr {$core_ux - [um [$box xMax]]}]}
      south {set gap [expr {[um [$box yMin]] - $core_ly}]}
      north {set gap [expr {$core_uy - [um [$box yMax]]}]}
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        lappend macro_faults "[$inst getName] overlaps [$other getName]"
      }
      if {$overlap_y > 0 && $side eq "east" && [$other_box xMin] >= [$box xMax]} {
        set gap [expr {min($gap, [um [expr {[$other_box xMin] - [$box xMax]}]])}]
      }
      if {$overlap_y > 0 && $side eq "west" && [$other_box xMax] <= [$box xMin]} {
        set gap [expr {min($gap, [um [expr {[$box xMin] - [$other_box xMax]}]])}]
      }
      if {$overlap_x > 0 && $side eq "north" && [$other_box yMin] >= [$box yMax]} {
        set gap [expr {min($gap, [um [expr {[$other_box yMin] - [$box yMax]}]])}]
      }
      if {$overlap_x > 0 && $side eq "south" && [$other_box yMax] <= [$box yMin]} {
        set gap [expr {min($gap, [um [expr {[$box yMin] - [$other_box yMax]}]])}]
      }
    }
    # A gap that leaves less than a tap cell's width (0.108 um) between the two
    # keep-out halos holds no cell that could miss its tap; a wider one must give
    # rows of 14 um, which get taps.
    if {$side in {west east} && $gap > 2.0 * $halo + 0.108 && $gap < 14.0} {
      lappend macro_faults [format "%s leaves %.2f um on its %s side" [$inst getName] $gap $side]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin] \
        && [$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin]} {
      lappend macro_faults "[$inst getName] overlaps [$macro getName]"
    }
  }
}
set macro_faults [lsort -unique $macro_faults]
judge keep-outs [expr {[llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] == 0 ? "[llength $macros] macros" : [join [lrange $macro_faults 0 5] "; "]}]

# Taps: every row segment of the floorplan holds a tap cell
set taps_at [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [$box xMin]
  }
}
set bare_rows {}
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_count
  set tapped 0
  if {[dict exists $taps_at [$box yMin]]} {
    foreach x [dict get $taps_at [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    lappend bare_rows [format "%s (%.2f um at %.2f, %.2f)" [$row getName] [um [$box dx]] [um [$box xMin]] [um [$box yMin]]]
  }
}
judge taps [expr {$row_count > 0 && [llength $bare_rows] == 0}] \
  [expr {[llength $bare_rows] == 0 ? "$row_count row segments, each with a tap" : "[llength $bare_rows] rows without a tap: [join [lrange $bare_rows 0 3] {; }]"}]

# Macros in west to east order
proc west_to_east {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# Orientation: pairs MY then R0 from west to east, pins facing their channel
# The sixteen-bank derivative's scoreboard stands in two tiers, judged below.
set orientation_faults {}
set rows [list [lsort -command west_to_east [macros_of fakeram7_64x256]] south]
if {$part ne "qdu_s"} {
  lappend rows [macros_of fakeregfile_128x64] north
}
foreach {row edge} $rows {
  if {[llength $row] == 0 || [llength $row] % 2} {
    lappend orientation_faults "[llength $row] macros in the $edge row"
    continue
  }
  foreach {west east} $row {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend orientation_faults "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
    }
    if {[[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
      lappend orientation_faults "[$west getName] not west of [$east getName]"
    }
    foreach inst [list $west $east] {
      set box [$inst getBBox]
      set edge_gap [expr {$edge eq "south" ? [um [$box yMin]] - $core_ly : $core_uy - [um [$box yMax]]}]
      if {abs($edge_gap) > 0.001} {
        lappend orientation_faults "[$inst getName] not flush with the $edge edge"
      }
    }
  }
}
set table [macros_of fakeram_256x128]
if {[llength $table] != 1 || [[lindex $table 0] getOrient] ne "MY"} {
  lappend orientation_faults "warp table missing or not MY"
}
judge orientation [expr {[llength $orientation_faults] == 0}] \
  [expr {[llength $orientation_faults] == 0 ? "pairs MY then R0, warp table MY" : [join [lrange $orientation_faults 0 5] "; "]}]

# Scoreboard tiers of the sixteen-bank derivative
# Eight banks stand at the north edge, up to the 16 nm that the M4 tracks leave, and
# eight directly below them, more than the two keep-out halos apart and less than
# 3 um. Each column is a west bank MY and an east bank R0 in both tiers at the same x,
# so that the pin edges of all four face one channel.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

if {$part eq "qdu_s"} {
  set tier_faults {}
  set quad_count [llength [macros_of fakeram7_64x256]]
  set banks [macros_of fakeregfile_64x64]
  set others [expr {[llength $macros] - $quad_count - [llength $banks] - [llength $table]}]
  if {$quad_count != 4 || [llength $banks] != 16 || [llength $table] != 1 || $others != 0} {
    lappend tier_faults "$quad_count quad buffer banks, [llength $banks] scoreboard banks, [llength $table] warp tables\
      and $others other macros, not 4, 16, 1 and none"
  }
  set tiers [dict create]
  foreach inst $banks {
    dict lappend tiers [[$inst getBBox] yMin] $inst
  }
  set north_gap 0.0
  set tier_gap 0.0
  if {[dict size $tiers] != 2} {
    lappend tier_faults "banks at [dict size $tiers] heights, not 2"
  } else {
    lassign [lsort -integer -decreasing [dict keys $tiers]] upper_y lower_y
    set north_gap [expr {[$core yMax] - [[[lindex [dict get $tiers $upper_y] 0] getBBox] yMax]}]
    set tier_gap [expr {$upper_y - [[[lindex [dict get $tiers $lower_y] 0] getBBox] yMax]}]
    if {$north_gap > round(0.05 * $dbu)} {
      lappend tier_faults [format "upper tier %.3f um below the north edge" [um $north_gap]]
    }
    if {$tier_gap < round(2.0 * $halo * $dbu) || $tier_gap >= round(3.0 * $dbu)} {
      lappend tier_faults [format "%.3f um between the tiers" [um $tier_gap]]
    }
    set columns [dict create]
    foreach y [list $upper_y $lower_y] name {upper lower} {
      set tier [lsort -command west_to_east [dict get $tiers $y]]
      if {[llength $tier] != 8} {
        lappend tier_faults "[llength $tier] banks in the $name tier"
        continue
      }
      foreach {west east} $tier {
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
          lappend tier_faults "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
        }
        foreach inst [list $west $east] facing {east west} {
          set edge [pin_edge $inst]
          if {$edge ne $facing} {
            lappend tier_faults "[$inst getName] has its pins on its $edge edge, away from the channel"
          }
        }
        dict lappend columns $name [list [[$west getBBox] xMin] [[$east getBBox] xMin]]
      }
    }
    if {[dict size $columns] == 2 && [dict get $columns upper] ne [dict get $columns lower]} {
      lappend tier_faults "the lower tier's columns are not under the upper tier's"
    }
  }
  judge tiers [expr {[llength $tier_faults] == 0}] \
    [expr {[llength $tier_faults] == 0 ? [format "16 banks in 4 columns, %.3f um below the north edge, %.3f um between the tiers" \
      [um $north_gap] [um $tier_gap]] : [join [lrange $tier_faults 0 5] "; "]}]
}

# Pin sides and layers
set max_level [[[[ord::get_db] getTech] findLayer $::platform(max_layer)] getRoutingLevel]
set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -regexp -- $name {
    {^quad_} {set expected west}
    {^(warp|cmpl|grant)_} {set expected east}
    {^(apb_|scan_|core_clk|core_rst_n)} {set expected north}
    default {set expected none}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend pin_faults "$name has no pin"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set die [$block getDieArea]
    set distances [list west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
      south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {$side ne $expected} {
      lappend pin_faults "$name on the $side edge, not $expected"
    }
    if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
      lappend pin_faults "$name on [[$box getTechLayer] getName]"
    }
  }
}
judge pins [expr {[llength $pin_faults] == 0}] \
  [expr {[llength $pin_faults] == 0 ? "[llength [$block getBTerms]] ports on their edges" : [join [lrange $pin_faults 0 5] "; "]}]

# Scan chains, traced from each scan input to its scan output
# Repair may have buffered a link, so each link is followed through buffers and
# inverters to the next SI pin or scan output.
proc next_links {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] \
          || [string match scan_out_gate_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $flops $ports]
}

set chain_faults {}
set on_chain [dict create]
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last NULL
  set ports {}
  while {$net ne "NULL"} {
    lassign [next_links $net] flops ports
    if {[llength $flops] != 1 || [dict exists $on_chain [lindex $flops 0]]} {
      break
    }
    set next [lindex $flops 0]
    dict set on_chain $next $index
    lappend domains [clock_port [$next findITerm CLK]]
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set ends_at_port [expr {[lsearch -exact $ports "scan_out\[$index\]"] >= 0}]
  if {!$ends_at_port || $length == 0} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
    continue
  }
  if {[llength [lsort -unique $domains]] != 1} {
    lappend chain_faults "chain $index mixes clocks [lsort -unique $domains]"
  }
  set source [source_flop [$last findITerm D]]
  if {[string first first_stage [$last getName]] >= 0 \
      || ($source ne "NULL" && [clock_port [$source findITerm CLK]] ne [lindex $domains end])} {
    lappend chain_faults "chain $index ends on the synchronizer stage [$last getName]"
  }
  incr chains
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain $inst]} {
      lappend chain_faults "[$inst getName] on no chain"
    }
  }
}
judge scan-chains [expr {$chains == 16 && [llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] == 0 ? "$chains chains, $scan_flops flops" : "$chains chains; [join [lrange $chain_faults 0 5] {; }]"}]

# Routing layers in the flow's settings
set min_level [[[[ord::get_db] getTech] findLayer $::platform(min_layer)] getRoutingLevel]
set layer_detail "signals $::platform(min_layer) to $::platform(max_layer)"
judge routing-layers [expr {$::platform(max_layer) eq "M7" && $min_level >= 1 && $min_level < $max_level}] $layer_detail

if {[llength $failures] > 0} {
  error "floorplan check failed: $failures"
}
puts "floorplan check passed"
