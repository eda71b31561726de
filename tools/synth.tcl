# gatesyn script for qdu at the slow corner; the words after the script name are the RTL files

set results $env(RESULTS_DIR)/synth
file mkdir $results
source $env(PLATFORM_DIR)/platform.tcl
set_thread_count $env(NUM_THREADS)

# Libraries
# Cells come before the memories, because the first Liberty file sets the units.
read_liberty $::platform(libs,SS)
read_lef $::platform(tech_lef)
read_lef $::platform(std_lefs)
read_lef $::platform(macro_lefs)
set_dont_use $::platform(dont_use)
set_tie_cells -low [lindex $::platform(tie_cells) 0] -high [lindex $::platform(tie_cells) 1] -per_port

# Registers
# Every RTL register stays under its own name and polarity, so the sign-off RTL check and
# the equivalence check pair them one to one; this costs a few percent of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n apb_rst_n}

# Design and constraints
# A part's defines, such as the sixteen-bank derivative's bank count
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top qdu {*}$defines $argv
read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# The reset bypass cells that the RTL instantiates stay as written
set_dont_touch [get_cells -hierarchical {*u_mode_inverter *u_bypass}]

synthesize -stages $results/stages

# Netlist and reports
write_netlist $results/qdu.v
report_results > $results/results.txt
report_cell_usage -flat > $results/cell_usage.txt
report_checks -path_count 20 -format end > $results/endpoints.txt
report_checks -path_count 5 > $results/paths.txt
report_self_check > $results/self_check.txt
write_register_record $results/registers.tsv
write_cell_counts -netlist $results/qdu.v -top qdu -macro_lib [lindex $::platform(macro_libs) 0] $results/cell_counts.txt
