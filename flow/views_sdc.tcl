# Constraint view of one mode, written from the routed layout
# OpenROAD writes these views, since the router's timer picked a reference register
# behind a clock gate in the shift mode, which a reader's timer leaves unclocked.
# OpenROAD reads the layout as DEF.
source $::env(FLOW_DIR)/lib.tcl

set mode $::env(MODE)
set folder $::env(RESULTS_DIR)/views
file mkdir $folder

read_platform SS
read_def $::env(RESULTS_DIR)/6_final.def
source $::platform(rc_setup)
read_spef $::env(RESULTS_DIR)/6_final.spef

# Port budgets
# The mode's constraints take their port budgets from the mean clock arrival of the
# routed tree, so they are read after the parasitics. The view keeps the reference
# register that they chose, and reads without the helper file.
set ::clock_tree_built 1
read_sdc constraints/qdu_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc $folder/qdu_$mode.sdc
