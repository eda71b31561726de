name,figure,value
qdu,bench_fill_latency_cycles,6
qdu,bench_fill_latency_one_pair_cycles,7
qdu,bench_fill_latency_queued_one_pair_cycles,9
qdu,bench_grant_latency_cycles,3
qdu,bench_quads_per_cycle,4
qdu,cell_area_um2,7076.4
qdu,core_area_um2,31290.8
qdu,die_area_um2,32868.7
qdu,excepted_endpoints,344
qdu,exceptions,18
qdu,hold_slack_ns,0.008495
qdu,max_delays_ns,11.25
qdu,period_ns,1.25
qdu,power_mw,94.5139
qdu,setup_slack_ns,0.065788
qdu,synth_cells,42126
qdu,timed_endpoints,41343
qdu,wire_length_um,616245
qdu_eco1,bench_fill_latency_cycles,6
qdu_eco1,bench_fill_latency_one_pair_cycles,7
qdu_eco1,bench_fill_latency_queued_one_pair_cycles,9
qdu_eco1,bench_grant_latency_cycles,3
qdu_eco1,bench_quads_per_cycle,4
qdu_eco1,cell_area_um2,7076.4
qdu_eco1,core_area_um2,31290.8
qdu_eco1,die_area_um2,32868.7
qdu_eco1,excepted_endpoints,344
qdu_eco1,exceptions,18
qdu_eco1,hold_slack_ns,0.008508
qdu_eco1,max_delays_ns,11.25
qdu_eco1,period_ns,1.25
qdu_eco1,power_mw,93.4953
qdu_eco1,setup_slack_ns,0.066649
qdu_eco1,synth_cells,42147
qdu_eco1,timed_endpoints,41343
qdu_eco1,wire_length_um,617781
