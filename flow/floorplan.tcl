# Floorplan: outline, macros, pins, taps, power grid and scan flops
source $::env(FLOW_DIR)/lib.tcl

read_platform
read_verilog $::env(RESULTS_DIR)/synth/qdu.v
link_design qdu
read_timing_setup

# The reset bypass keeps its kit cells as the RTL wrote them
set_dont_touch [get_cells {*u_mode_inverter *u_bypass}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Scan flops
# Every flop takes the scan flop of the same clock edge and drive. The design has no
# flop with an asynchronous reset, and the reset synchronizers' stages are swapped too.

# The scan flop has two more pins, so the database cannot swap the master in place:
# a new instance takes over the connections and then the name.
proc swap_to_scan {inst scan_master scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin_name [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin_name] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
}

set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx} $master_name]} {
    error "flop [$inst getName] is a $master_name, which has no scan twin; keep it out of synthesis"
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)(_.*)$} $master_name -> edge drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF$edge$drive$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDF$edge$drive$suffix for [$inst getName]"
  }
  swap_to_scan $inst $scan_master $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# Outline
# The outline is the one signed off in run 08, which 53% starting utilization gave
# for that netlist as a 3:2 rectangle, long side west to east. It is now held, so
# later netlists change the utilization, not the outline. The core height is a
# multiple of eight rows, a whole number of M4 tracks, which keeps the macros flush
# with the north edge on their pin grid.
set sites 4004
set rows 536

foreach lib [$db getLibs] {
  set site [$lib findSite $::platform(site)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin [expr {8 * $row_height}]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
puts [format "core %.1f x %.1f um" $core_width $core_height]

initialize_floorplan -site $::platform(site) \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Tracks
# The platform's M4 tracks start 12 nm up, so macros on a row edge have their pins
# on track.
source $::platform(make_tracks)

# Macros
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set quad_banks [macros_of fakeram7_64x256]
set score_banks [macros_of fakeregfile_128x64]
set table [macros_of fakeram_256x128]
if {[llength $quad_banks] != 4 || [llength $score_banks] != 8 || [llength $table] != 1} {
  error "expected 4 quad buffer banks, 8 scoreboard banks and one warp table"
}
lassign [master_size [lindex $quad_banks 0]] quad_width quad_height
lassign [master_size [lindex $score_banks 0]] score_width score_height
lassign [master_size $table] table_width table_height

# Channel and column widths
# A channel holds rows of at least 14 um after the 1 um halo on each side, so that
# its rows get taps. The east column keeps the release unit and the east port
# registers between the warp table's pins and the east pins.
set halo 1.0
set min_gap 16.2
set quad_channel 19.98
set score_channel 16.2
set east_column_min 19.98

# South row: two quad buffer pairs, then the warp table
# Each pair is MY then R0, so that both pin edges face the channel between them.
# Spare width opens the gaps between pair, pair and table once it gives two
# channels of rows. Otherwise the joints are as wide as the two keep-out halos,
# since macros a few nanometres apart break the metal spacing of their edge
# obstructions, and the rest widens the east column.
set south_fixed [expr {4 * $quad_width + 2 * $quad_channel + $table_width + $east_column_min}]
set spare [expr {$core_width - $south_fixed}]
if {$spare < 0} {
  error "core too narrow for the south row by [expr {-$spare}] um"
}
set row_gap [expr {ceil(2.0 * $halo / $site_width) * $site_width}]
if {$spare >= 2 * $min_gap} {
  set row_gap [snap [expr {$spare / 3.0}] $site_width]
}
set x $core_lx
foreach {west east} $quad_banks {
  place_at $west $x $core_ly MY
  set x [snap [expr {$x + $quad_width + $quad_channel}] $site_width]
  place_at $east $x $core_ly R0
  set x [snap [expr {$x + $quad_width + $row_gap}] $site_width]
}

# The warp table's pins face east, to the release unit in the east column.
place_at $table $x $core_ly MY
set east_column_x [expr {$x + $table_width}]

# North row: four scoreboard bank groups, banks 2g and 2g+1, each MY then R0
# facing a channel that opens south. The first group is flush with the west edge
# and the last ends at the east column.
set group_width [expr {2 * $score_width + $score_channel}]
set group_pitch [expr {($east_column_x - $core_lx - $group_width) / 3.0}]
if {$group_pitch - $group_width < $min_gap} {
  error "scoreboard groups leave gaps under $min_gap um"
}
set score_y [expr {$core_uy - $score_height}]

# Pin access
# The register file's pins are 24 nm squares on its west edge, 48 nm from its M4
# supply rails, under the macro grid's M5 pairs at a 2.16 um pitch. East banks whose
# pin edge lay 0.43 to 0.49 um past a pitch line had over 300 shorts and spacing
# faults each at their pins, and those at 0.11, 0.16, 0.59, 0.81 to 1.24 and
# 1.89 um had none, so each east bank moves by at most half a pitch to lie
# 1.03 um past one. The west banks' pins face east; one whose edge lay 1.50 um
# past a line had two faults, and edges at 0.15 to 1.18 and 1.88 um had none, so
# each west bank but the first, which stays flush with the core edge, moves to
# lie 0.8 um past one.
set macro_strap_pitch 2.16
set pin_phase 1.026
set west_pin_phase 0.8
proc nearest_shift {phase target pitch} {
  set shift [expr {$target - $phase}]
  if {$shift > $pitch / 2.0} {
    set shift [expr {$shift - $pitch}]
  }
  if {$shift < -$pitch / 2.0} {
    set shift [expr {$shift + $pitch}]
  }
  return $shift
}
set group 0
foreach {west east} $score_banks {
  set x [snap [expr {$core_lx + $group * $group_pitch}] $site_width]
  if {$group > 0} {
    set phase [expr {fmod($x + $score_width - $core_lx, $macro_strap_pitch)}]
    set x [snap [expr {$x + [nearest_shift $phase $west_pin_phase $macro_strap_pitch]}] $site_width]
  }
  set east_x [snap [expr {$x + $score_width + $score_channel}] $site_width]
  set phase [expr {fmod($east_x - $core_lx, $macro_strap_pitch)}]
  set east_x [snap [expr {$east_x + [nearest_shift $phase $pin_phase $macro_strap_pitch]}] $site_width]
  place_at $west $x $score_y MY
  place_at $east $east_x $score_y R0
  incr group
}

# Logic band between the two macro rows
set band_low [expr {$core_ly + $quad_height}]
set band_high $score_y
puts [format "band %.1f to %.1f um, east column from %.1f um" $band_low $band_high $east_column_x]

# Channel blockages
# The placer crowds the channels between facing pins, and global routing then
# overflows at their mouths. A soft blockage keeps global placement out of each
# channel, while legalization may still put hold and repair buffers next to the pins.
proc block_channel {left right} {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [$left_box xMax] [expr {max([$left_box yMin], [$right_box yMin])}] \
    [$right_box xMin] [expr {min([$left_box yMax], [$right_box yMax])}]]
  $blockage setSoft
}
foreach {west east} $quad_banks {
  block_channel $west $east
}
foreach {west east} $score_banks {
  block_channel $west $east
}

# Pins
suppress_message PPL 70
# Each edge is a list of pin groups, placed in the order given with a group centred on
# its logic, and groups pushed apart where they would overlap. Pins alternate between
# two layers, so each layer sees twice the step.
proc place_edge {edge groups step low high} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  if {$edge eq "north"} {
    set layers {M5 M7}
    set fixed [expr {double([$die yMax]) / $dbu}]
  } else {
    set layers {M4 M6}
    set fixed [expr {$edge eq "west" ? double([$die xMin]) / $dbu : double([$die xMax]) / $dbu}]
  }
  set starts {}
  set previous_end $low
  foreach group $groups {
    lassign $group centre names
    set length [expr {[llength $names] * $step}]
    set start [expr {max($centre - $length / 2.0, $previous_end)}]
    lappend starts $start
    set previous_end [expr {$start + $length}]
  }
  if {$previous_end > $high} {
    error "$edge pins end at $previous_end um, beyond $high um"
  }
  set index 0
  set order {}
  foreach group $groups start $starts {
    set position [expr {$start + $step / 2.0}]
    foreach name [lindex $group 1] {
      set layer [lindex $layers [expr {$index % 2}]]
      if {$edge eq "north"} {
        set location [list $position $fixed]
      } else {
        set location [list $fixed $position]
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      lappend order [format "%-6s %-5s %9.3f  %s" $edge $layer $position $name]
      set position [expr {$position + $step}]
      incr index
    }
  }
  return $order
}

proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West: lanes 0 to 3 from south to north, each lane's valid below its 128 data bits
# in ascending order, and quad_ready at the north end of the group.
set west_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend west_pins "quad_valid\[$lane\]" {*}[bus quad_data 128 [expr {128 * $lane}]]
}
lappend west_pins quad_ready
set band_centre [expr {($band_low + $band_high) / 2.0}]
set west_step [expr {max(0.096, min(0.192, ($band_high - $band_low) / [llength $west_pins]))}]
set pin_order [place_edge west [list [list $band_centre $west_pins]] $west_step $core_ly $core_uy]

# East: the completion and grant link faces the release unit beside the warp table,
# south of the band. Above it the warp link runs from south to north, controls
# first and then slots 0 to 3 of warp_data in ascending order.
set release_pins [list grant_ready grant_valid {*}[bus grant_id 8] cmpl_credit cmpl_valid {*}[bus cmpl_id 8]]
set warp_pins [list warp_ready warp_valid warp_last {*}[bus warp_id 8] {*}[bus warp_qvalid 4] \
  {*}[bus warp_wait 4] {*}[bus warp_data 512]]
set release_centre [expr {($core_ly + $band_low) / 2.0}]
set east_step [expr {max(0.096, min(0.192, ($band_high - $band_low) / [llength $warp_pins]))}]
lappend pin_order {*}[place_edge east [list [list $release_centre $release_pins] \
  [list $band_centre $warp_pins]] $east_step $core_ly $core_uy]

# North: core clock, reset and scan controls at the centre, where the clock tree
# starts, the APB link and its own scan chain (15) beside them to the west, and
# scan chains 0 to 14 as in and out pairs above the strips that they cover.
set chains 16
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set apb_pins [list apb_clk apb_rst_n apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 12] \
  {*}[bus apb_pwdata 32] {*}[bus apb_pstrb 4] {*}[bus apb_pprot 3] {*}[bus apb_prdata 32] \
  apb_pready apb_pslverr "scan_in\[15\]" "scan_out\[15\]"]
set north_step 0.144
set north_groups {}
set strip_width [expr {$core_width / ($chains - 1)}]
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  lappend north_groups [list [expr {$core_lx + ($chain + 0.5) * $strip_width}] \
    [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}
lappend north_groups [list $centre_x {core_rst_n core_clk scan_mode scan_en}]
lappend north_groups [list [expr {$centre_x - $strip_width}] $apb_pins]
set north_groups [lsort -real -index 0 $north_groups]
lappend pin_order {*}[place_edge north $north_groups $north_step $core_lx $core_ux]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

set order_file [open $::env(RESULTS_DIR)/pin_order.txt w]
puts $order_file "# edge  layer  position_um  port (west and east: y from south; north: x from west)"
puts $order_file [join $pin_order \n]
close $order_file

# Taps
set tap_distance 25.0
tapcell -distance $tap_distance \
  -tapcell_master $::platform(tap_cell) \
  -endcap_master $::platform(tap_cell) \
  -halo_width_x $halo \
  -halo_width_y $halo

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

# Utilization at the floorplan
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set floorplan_utilization [expr {100.0 * $placed_area / $core_width / $core_height}]
write_report floorplan_area.rpt {report_design_area}
puts [format "utilization %.1f%% (cells, taps and macros over the core)" $floorplan_utilization]

# The figure stays in the database, so later stages and the floorplan check can
# read the starting utilization after repair has added cells.
odb::dbDoubleProperty_create $block floorplan_utilization_pct $floorplan_utilization

write_db $::env(RESULTS_DIR)/2_floorplan.odb
