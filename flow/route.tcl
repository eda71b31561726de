# Global route, repair on routed estimates and detailed route
#
# The stage ends at the routed database. Hold is repaired here only where the
# global-route estimate fails by more than it can be wrong (runs/09-correlation.rst):
# the rest waits for the extracted wires of the ECO stage.
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/margins.tcl

set_thread_count $::env(NUM_THREADS)
set ::clock_tree_built 1
load_stage 4_cts {SS FF}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Layers
# Signals and clocks stay on M2 to M7. M8 and M9 carry the power mesh alone.
set_routing_layers -signal $::platform(min_layer)-$::platform(max_layer) \
  -clock $::platform(min_clock_layer)-$::platform(max_layer)

# Capacity
# M2 and M3 lose most to cell pins and the rails' vias, the upper layers to the grid's straps.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::platform(max_layer) 0.20

global_route \
  -congestion_iterations 60 \
  -congestion_report_file $::env(RESULTS_DIR)/reports/congestion.rpt \
  -critical_nets_percentage 10
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::margin(route,setup)
repair_timing -hold -hold_margin $::margin(route,hold)
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
write_report grt_timing.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 5
  report_checks -path_delay min -group_path_count 5
}
write_db $::env(RESULTS_DIR)/5_2_grt_repaired.odb

# Detailed route
detailed_route \
  -output_drc $::env(RESULTS_DIR)/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
