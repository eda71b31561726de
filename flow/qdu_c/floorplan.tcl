# Floorplan of the compact derivative: outline, macros, pins, taps, power grid and scan flops
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/floorplan_steps.tcl

read_platform
read_verilog $::env(RESULTS_DIR)/synth/qdu.v
link_design qdu
read_timing_setup

# The reset bypass keeps its kit cells as the RTL wrote them
set_dont_touch [get_cells {*u_mode_inverter *u_bypass}]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

swap_scan_flops

# Outline
# The derivative keeps release 2.0's macro arrangement and its core width of 4004
# sites, so every macro keeps its x position and the scoreboard banks keep their pin
# offsets. The core height is the least multiple of eight rows that stacks the warp
# table under the scoreboard row with both keep-out halos between them; at eight rows
# it is a whole number of M4 tracks, as in release 2.0. That gives 448 rows, a core of
# 216.216 x 120.960 um and a die of 220.536 x 125.280 um (27,629 um2).
set sites 4004
set halo 1.0

set site [platform_site]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set stack [expr {[master_height fakeram_256x128] + [master_height fakeregfile_128x64] + 2 * $halo}]
set track_rows 8
set rows [expr {$track_rows * int(ceil($stack / ($track_rows * $row_height) - 1e-9))}]

set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin [expr {8 * $row_height}]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
puts [format "core %.3f x %.3f um (%d rows), die %.3f x %.3f um, %.1f um2" $core_width $core_height $rows \
  $die_ux $die_uy [expr {$die_ux * $die_uy}]]

initialize_floorplan -site $::platform(site) \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Tracks
# The platform's M4 tracks start 12 nm up, so macros on a row edge have their pins
# on track.
source $::platform(make_tracks)

# Macros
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
set min_gap 16.2
set quad_channel 19.98
set score_channel 16.2
set east_column_min 19.98

# South row
set east_column_x [place_south_row $quad_banks $table $core_lx $core_ly $core_width $site_width $halo \
  $min_gap $quad_channel $east_column_min]

# North row: four scoreboard bank groups, banks 2g and 2g+1, each MY then R0
# facing a channel that opens south. The first group is flush with the west edge
# and the last ends at the east column.
set group_width [expr {2 * $score_width + $score_channel}]
set group_pitch [expr {($east_column_x - $core_lx - $group_width) / 3.0}]
if {$group_pitch - $group_width < $min_gap} {
  error "scoreboard groups leave gaps under $min_gap um"
}
set score_y [expr {$core_uy - $score_height}]
set table_top [expr {$core_ly + $table_height}]
if {$score_y - $table_top < 2 * $halo} {
  error [format "the warp table reaches %.2f um, within two halos of the scoreboard row at %.2f um" $table_top $score_y]
}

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
foreach {west east} $quad_banks {
  block_channel $west $east
}
foreach {west east} $score_banks {
  block_channel $west $east
}

# Pins
place_block_pins $core_lx $core_ly $core_ux $core_uy $band_low $band_high $halo

place_taps $halo

# Power grid
source $::env(PART_DIR)/pdn.tcl

record_utilization $core_width $core_height

write_db $::env(RESULTS_DIR)/2_floorplan.odb
