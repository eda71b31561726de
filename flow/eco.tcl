# ECO on the routed database: timing, slew and capacitance repair on extracted
# wires, threshold recovery, fill
#
# Reads 5_route.odb and writes 5_eco.odb, so it can be run again from the routed
# database alone (make eco). The router's own repair on extracted wires, which
# routes what it changes and extracts again, is the hook eco_repair; the hook
# reads the margins from flow/margins.tcl.
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/hooks.tcl
source $::env(FLOW_DIR)/margins.tcl
source $::env(FLOW_DIR)/vt_recovery.tcl

set_thread_count $::env(NUM_THREADS)
set ::clock_tree_built 1
load_stage 5_route {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $::platform(min_layer)-$::platform(max_layer) \
  -clock $::platform(min_clock_layer)-$::platform(max_layer)

# Extracted wires reach the timer through a SPEF file.
proc time_extracted {name} {
  extract_parasitics -ext_model_file $::platform(rcx_rules)
  set spef $::env(RESULTS_DIR)/eco_$name.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

time_extracted before
write_report eco_before.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Repair of hold, setup and limits, with routing of what it changes
run_hook eco_repair

# Threshold recovery
# LVT and RVT cells of one function share their layout, so a swap leaves every
# wire in place.
time_extracted repaired
recover_threshold $::margin(recovery,setup)

# Fill
filler_placement $::platform(fill_cells)
global_connect
check_placement -verbose

time_extracted after
write_report eco_after.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
}

write_db $::env(RESULTS_DIR)/5_eco.odb
