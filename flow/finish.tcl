# Final database, netlist, parasitics and timing at both corners
source $::env(FLOW_DIR)/lib.tcl

set_thread_count $::env(NUM_THREADS)
set ::clock_tree_built 1
set stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_eco"}]
load_stage $stage {SS FF}
set_propagated_clock [all_clocks]

check_placement -verbose
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/6_final_pg.v

# Extracted timing
# The extraction reaches the timer only through the SPEF file.
extract_parasitics -ext_model_file $::platform(rcx_rules)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
write_report final_timing.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 10
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report final_area.rpt {report_design_area}
