# Clock trees, then setup and hold repair on the propagated clocks
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/margins.tcl

set_thread_count $::env(NUM_THREADS)
load_stage 3_place {SS FF}
set block [ord::get_db_block]

# Clock wires
# Estimates take the clock nets on M5, which the tree's upper levels use, in place
# of the kit's average of 51 ohm/um for clock wire.
set_wire_rc -clock -layer M5

# Tree cells
# LVT buffers keep the insertion delay short. Both trees are built at once, and the
# ICG outputs of the slot and bank-group gates are balanced against the free branches.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew 30

# Port budgets follow the tree
# The constraints are read again with the tree built, so each port delay counts from
# the mean clock arrival at its registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Quad inputs before any hold repair
report_checks -path_delay min -from [get_ports quad_*] -group_path_count 3 -format full_clock_expanded \
  > $::env(RESULTS_DIR)/reports/cts_quad_inputs.rpt

# Scan chains in clock order
source $::env(FLOW_DIR)/scan_order.tcl
order_chains 16 5.0
estimate_parasitics -placement
write_report cts_skew.rpt {report_clock_skew}
write_report cts_latency.rpt {report_clock_latency -include_internal_latency}

# Repair
repair_design
repair_timing -setup -setup_margin $::margin(cts,setup)
repair_timing -hold -hold_margin $::margin(cts,hold)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_report cts_timing.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 5
}

write_db $::env(RESULTS_DIR)/4_cts.odb
