# After detailed routing: repair setup, hold and limits on extracted wires, then route again
repair_routed_timing -rounds 2 -setup_margin 5 -hold_margin 15 \
  -extract_args [list -ext_model_file $::platform(rcx_rules)]
