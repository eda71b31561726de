# Global-route congestion of the clock-tree stage, as a picture and as gcell values
set png $::env(CONGESTION_PNG)
set csv $::env(CONGESTION_CSV)
file delete $png $csv

# OpenROAD can't read the router's databases, so the make rule hands the stage over
# as DEF. Its clock nets keep USE CLOCK, which gives them the clock layers below.
source $::env(PLATFORM_DIR)/platform.tcl
read_lef $::platform(tech_lef)
foreach lef [concat $::platform(std_lefs) $::platform(macro_lefs)] {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)

# Layers and capacity of the route stage
set_routing_layers -signal $::platform(min_layer)-$::platform(max_layer) \
  -clock $::platform(min_clock_layer)-$::platform(max_layer)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::platform(max_layer) 0.20

# The overflow that is left is what we want to see, so it doesn't stop the route.
# CONGESTION_ITERATIONS cuts the rip-up passes: on qdu_s sixty of them took over an
# hour on one core and then started again without the clock nets' rule.
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 60}]
global_route -congestion_iterations $iterations -allow_congestion -verbose

# Picture
# Most of the core is above half full, so the colour scale starts at 50% to set the
# hot spots apart. Only the M1 cell pins are drawn under the heat map, so that the
# placed cells show without the rails, straps and wires. Without a window the heat
# map is filled when it is first drawn, so the picture comes before the dump.
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing ShowMin 1
gui::set_heatmap Routing Alpha 200
gui::set_heatmap Routing ShowLegend 1
save_image -width 1200 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Layers/*} false} \
  -display_option {{Layers/M1} true} \
  -display_option {{Nets/*} false} \
  $png
if {![file exists $png] || [file size $png] == 0} {
  error "congestion_picture: no picture was written to $png"
}

# Gcell values
gui::dump_heatmap Routing $csv
set channel [open $csv]
set header [gets $channel]
if {$header ne "x0,y0,x1,y1,value (%)"} {
  error "congestion_picture: $csv starts with '$header', not the heat map's header"
}
set gcells 0
set largest 0.0
set full 0
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  set usage [lindex $fields 4]
  if {[llength $fields] != 5 || ![string is double -strict $usage]} {
    error "congestion_picture: line [expr {$gcells + 2}] of $csv can't be parsed: '$line'"
  }
  incr gcells
  set largest [expr {max($largest, $usage)}]
  if {$usage >= 100.0} {
    incr full
  }
}
close $channel
if {$gcells == 0} {
  error "congestion_picture: $csv holds no gcells"
}
puts [format "congestion: %d gcells, largest usage %.1f%%, %d gcells at or above 100%%" \
  $gcells $largest $full]
