# Slack of every timing endpoint of a layout, one line each, for the correlation of
# the flow's wire estimates with the sign-off command's timing
#
# Environment:
#   ES_MODE     func or shift: the constraints of that mode
#   ES_CORNER   SS or FF: the only corner loaded in the session
#   ES_CHECK    max (setup) or min (hold)
#   ES_WIRES    placement, global_route or extraction: the layout's own estimate or
#               extraction, read from ES_DB; or spef: the parasitics in ES_SPEF, read
#               onto the design in ES_DEF
#   ES_DB, ES_DEF, ES_SPEF, ES_OUT
#
# The output is the summary table of report_checks, one path to each endpoint, with
# its startpoint, endpoint and slack. scripts/correlate.py reads it.
source $::env(FLOW_DIR)/lib.tcl

foreach name {ES_MODE ES_CORNER ES_CHECK ES_WIRES ES_OUT} {
  if {![info exists ::env($name)]} {
    error "endpoint_slack: $name is not set"
  }
}
set corner $::env(ES_CORNER)
set wires $::env(ES_WIRES)
set check $::env(ES_CHECK)
if {$check ni {max min}} {
  error "endpoint_slack: ES_CHECK must be max or min, not $check"
}
set sdc [dict get [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $::env(ES_MODE)]

read_platform [list $corner]
if {$wires eq "spef"} {
  read_def $::env(ES_DEF)
} else {
  read_db $::env(ES_DB)
}
set ::clock_tree_built 1
read_sdc $sdc
source $::platform(rc_setup)
set_propagated_clock [all_clocks]

# Estimates take the clock wires as the clock tree and route stages do.
if {$wires in {placement global_route}} {
  set_wire_rc -clock -layer M5
}
switch -- $wires {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_routing_layers -signal $::platform(min_layer)-$::platform(max_layer) \
      -clock $::platform(min_clock_layer)-$::platform(max_layer)
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-$::platform(max_layer) 0.20
    global_route -congestion_iterations 60
    estimate_parasitics -global_routing
  }
  extraction {
    # The extraction reaches the timer through a SPEF file, as in the final stage.
    extract_parasitics -ext_model_file $::platform(rcx_rules)
    set spef $::env(ES_OUT).spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
  spef {
    read_spef $::env(ES_SPEF)
  }
  default {
    error "endpoint_slack: unknown ES_WIRES $wires"
  }
}

# Every endpoint once, however far it meets its check
set out $::env(ES_OUT)
file mkdir [file dirname $out]
set channel [open $out w]
puts $channel "# mode $::env(ES_MODE) corner $corner check $check wires $wires"
close $channel
if {[sta::worst_slack -max] == 0.0 && [sta::worst_slack -min] == 0.0} {
  error "endpoint_slack: no timing"
}
report_checks -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format summary -digits 2 >> $out
puts "endpoint_slack: $out written"
