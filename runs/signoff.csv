name,figure,value
qdu,bench_fill_latency_cycles,6
qdu,bench_fill_latency_one_pair_cycles,7
qdu,bench_fill_latency_queued_one_pair_cycles,9
qdu,bench_grant_latency_cycles,3
qdu,bench_quads_per_cycle,4
qdu,cell_area_um2,6979.69
qdu,core_area_um2,31290.8
qdu,die_area_um2,32868.7
qdu,excepted_endpoints,344
qdu,exceptions,18
qdu,hold_slack_ns,0.008596
qdu,max_delays_ns,11.25
qdu,period_ns,1.25
qdu,power_mw,94.4455
qdu,setup_slack_ns,0.063454
qdu,synth_cells,42126
qdu,timed_endpoints,41343
qdu,wire_length_um,615882
