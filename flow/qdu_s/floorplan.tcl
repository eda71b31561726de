# Floorplan of the sixteen-bank derivative: outline, macros, pins, taps, power grid and scan flops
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
# The core is the 3:2 rectangle, long side west to east, that held the frozen RTL's
# scan netlist at 53% utilization before taps: 20,022.5 um2 of cells and macros in
# run 38 asked for 37,778 um2, which gave 4,409 sites by 592 rows, a whole number of
# sites wide and a multiple of eight rows (a whole number of M4 tracks) tall. It is
# now held, so later netlists change the utilization, not the outline.
set halo 1.0
set sites 4409
set rows 592

set site [platform_site]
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
puts [format "core %.3f x %.3f um (%d sites, %d rows), die %.3f x %.3f um, %.1f um2" \
  $core_width $core_height $sites $rows $die_ux $die_uy [expr {$die_ux * $die_uy}]]

initialize_floorplan -site $::platform(site) \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Tracks
# The platform's M4 tracks start 12 nm up.
source $::platform(make_tracks)

# Macros
set quad_banks [macros_of fakeram7_64x256]
set score_banks [macros_of fakeregfile_64x64]
set table [macros_of fakeram_256x128]
if {[llength $quad_banks] != 4 || [llength $score_banks] != 16 || [llength $table] != 1} {
  error "expected 4 quad buffer banks, 16 scoreboard banks and one warp table"
}
lassign [master_size [lindex $quad_banks 0]] quad_width quad_height

# Quad buffer banks mirrored by word
# Banks 0 and 2 hold the low word of every slot and banks 1 and 3 the high word, so
# each two share their write data and a read select. With 0 beside 1, both words'
# nets crossed the row over bank 2 on M6, where run 39's global route overflowed.
# Banks 0 and 1 (and 2 and 3) share only their enables and address.
set quad_banks [lmap index {0 2 1 3} {lindex $quad_banks $index}]
lassign [master_size [lindex $score_banks 0]] score_width score_height
lassign [master_size $table] table_width table_height

# Channel and column widths
# A channel holds rows of at least 14 um after the 1 um halo on each side, so that
# its rows get taps. The east column keeps the release unit and the east port
# registers between the warp table's pins and the east pins. A scoreboard column
# carries about 570 signals of four banks through its mouth; the floorplan
# document derives its channel from the vertical tracks over the channel and the
# banks.
set min_gap 16.2
set quad_channel 19.98
set score_channel 16.2
set east_column_min 19.98

# South row, as in release 2.0
set east_column_x [place_south_row $quad_banks $table $core_lx $core_ly $core_width $site_width $halo \
  $min_gap $quad_channel $east_column_min]

# North tiers
# Bank group g (banks 4g to 4g+3) is one column: banks 4g and 4g+1 in the upper
# tier, 4g+2 and 4g+3 below them, the west bank of each tier MY and the east bank
# R0, so that all four pin edges face one channel that opens south into the band.
# The first column is flush with the west edge and the last ends at the east
# column; the rows between the columns hold the scoreboard's logic.
set group_width [expr {2 * $score_width + $score_channel}]
set group_pitch [expr {($east_column_x - $core_lx - $group_width) / 3.0}]
if {$group_pitch - $group_width < $min_gap} {
  error "scoreboard columns leave gaps under $min_gap um"
}

# The bank's pins sit 12 nm above a multiple of 48 nm from its lower edge, and the
# M4 tracks 12 nm above one from the die's, so each tier's lower edge lies on a
# multiple of 48 nm. The 28 um bank is not a whole number of tracks, so the upper
# tier stands 16 nm below the north edge.
set m4_pitch 0.048
set upper_y [expr {floor(($core_uy - $score_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set lower_y [expr {floor(($upper_y - 2 * $halo - $score_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set table_top [expr {$core_ly + $table_height}]
if {$lower_y - $table_top < 2 * $halo} {
  error [format "the warp table reaches %.2f um, within two halos of the lower tier at %.2f um" $table_top $lower_y]
}

# Pin access
# The 64 x 64 register file has the 128 x 64's width and pin edge, so release 2.0's
# pin phases against the macro grid's M5 pairs hold: each east bank lies 1.03 um past
# a 2.16 um pitch line, and each west bank but the first 0.8 um past one.
set macro_strap_pitch 2.16
set pin_phase 1.026
set west_pin_phase 0.8
for {set group 0} {$group < 4} {incr group} {
  set x [snap [expr {$core_lx + $group * $group_pitch}] $site_width]
  if {$group > 0} {
    set phase [expr {fmod($x + $score_width - $core_lx, $macro_strap_pitch)}]
    set x [snap [expr {$x + [nearest_shift $phase $west_pin_phase $macro_strap_pitch]}] $site_width]
  }
  set east_x [snap [expr {$x + $score_width + $score_channel}] $site_width]
  set phase [expr {fmod($east_x - $core_lx, $macro_strap_pitch)}]
  set east_x [snap [expr {$east_x + [nearest_shift $phase $pin_phase $macro_strap_pitch]}] $site_width]
  lassign [lrange $score_banks [expr {4 * $group}] [expr {4 * $group + 3}]] upper_west upper_east lower_west lower_east
  place_at $upper_west $x $upper_y MY
  place_at $upper_east $east_x $upper_y R0
  place_at $lower_west $x $lower_y MY
  place_at $lower_east $east_x $lower_y R0
}

# Logic band between the south row and the lower tier
set band_low [expr {$core_ly + $quad_height}]
set band_high $lower_y
puts [format "band %.1f to %.1f um, tiers at %.3f and %.3f um, east column from %.1f um" \
  $band_low $band_high $lower_y $upper_y $east_column_x]

# Channel blockages
foreach {west east} $quad_banks {
  block_channel $west $east
}
foreach {upper_west upper_east lower_west lower_east} $score_banks {
  block_channel $upper_west $upper_east
  block_channel $lower_west $lower_east
}

# Pins
place_block_pins $core_lx $core_ly $core_ux $core_uy $band_low $band_high $halo

place_taps $halo

# Power grid, at release 2.0's layers and pitches
source $::env(FLOW_DIR)/pdn.tcl

record_utilization $core_width $core_height

write_db $::env(RESULTS_DIR)/2_floorplan.odb
