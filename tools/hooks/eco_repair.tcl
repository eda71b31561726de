# ECO stage: laypnr's repair on extracted wires, which routes what it changes, extracts
# again and takes back a round that loses; margins from flow/margins.tcl. Without
# -hold_missed_only its hold repair also pads ends that already meet the margin.
repair_routed_timing -rounds 2 -setup_margin $::margin(eco,setup) -hold_margin $::margin(eco,hold) \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::platform(rcx_rules)]
