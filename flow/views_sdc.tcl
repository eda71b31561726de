# Constraint view of one mode, written from the routed layout
# OpenROAD writes these views, since the router's timer picked a reference register
# behind a clock gate in the shift mode, which a reader's timer leaves unclocked.
# OpenROAD reads the part's netlist and SPEF views, so that the view's current_design
# is the part's cell. The flow's own files name the cell qdu and serve as qdu's views.
source $::env(FLOW_DIR)/lib.tcl

set mode $::env(MODE)
set part $::env(PART)
set folder $::env(RESULTS_DIR)/views
file mkdir $folder

if {$part eq "qdu"} {
  set netlist $::env(RESULTS_DIR)/6_final.v
  set parasitics $::env(RESULTS_DIR)/6_final.spef
} else {
  set netlist $folder/$part.v
  set parasitics $folder/$part.spef
}

read_platform SS
read_verilog $netlist
link_design $part
source $::platform(rc_setup)
read_spef $parasitics

# Port budgets
# The mode's constraints take their port budgets from the mean clock arrival of the
# routed tree, so they are read after the parasitics. The view keeps the reference
# register that they chose, and reads without the helper file.
set ::clock_tree_built 1
read_sdc constraints/qdu_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc $folder/${part}_$mode.sdc
