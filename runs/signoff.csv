name,figure,value
qdu,bench_fill_latency_cycles,6
qdu,bench_fill_latency_one_pair_cycles,7
qdu,bench_fill_latency_queued_one_pair_cycles,9
qdu,bench_grant_latency_cycles,3
qdu,bench_quads_per_cycle,4
qdu,bench_scattered_quads_per_cycle,0.818
qdu,cell_area_um2,7143.81
qdu,core_area_um2,31290.8
qdu,die_area_um2,32868.7
qdu,excepted_endpoints,344
qdu,exceptions,18
qdu,hold_slack_ns,0.008616
qdu,max_delays_ns,11.25
qdu,period_ns,1.25
qdu,power_mw,93.4746
qdu,setup_slack_ns,0.171933
qdu,synth_cells,43759
qdu,timed_endpoints,41347
qdu,wire_length_um,630570
qdu_1g,bench_fill_latency_cycles,6
qdu_1g,bench_fill_latency_one_pair_cycles,7
qdu_1g,bench_fill_latency_queued_one_pair_cycles,9
qdu_1g,bench_grant_latency_cycles,3
qdu_1g,bench_quads_per_cycle,4
qdu_1g,bench_scattered_quads_per_cycle,0.818
qdu_1g,cell_area_um2,7143.81
qdu_1g,core_area_um2,31290.8
qdu_1g,die_area_um2,32868.7
qdu_1g,excepted_endpoints,344
qdu_1g,exceptions,18
qdu_1g,hold_slack_ns,0.008616
qdu_1g,max_delays_ns,11
qdu_1g,period_ns,1
qdu_1g,power_mw,107.485
qdu_1g,setup_slack_ns,0.029167
qdu_1g,synth_cells,43759
qdu_1g,timed_endpoints,41347
qdu_1g,wire_length_um,630570
qdu_c,bench_fill_latency_cycles,6
qdu_c,bench_fill_latency_one_pair_cycles,7
qdu_c,bench_fill_latency_queued_one_pair_cycles,9
qdu_c,bench_grant_latency_cycles,3
qdu_c,bench_quads_per_cycle,4
qdu_c,bench_scattered_quads_per_cycle,0.818
qdu_c,cell_area_um2,7114.09
qdu_c,core_area_um2,26153.5
qdu_c,die_area_um2,27628.8
qdu_c,excepted_endpoints,344
qdu_c,exceptions,18
qdu_c,hold_slack_ns,0.002344
qdu_c,max_delays_ns,11.25
qdu_c,period_ns,1.25
qdu_c,power_mw,93.5994
qdu_c,setup_slack_ns,0.064771
qdu_c,synth_cells,42085
qdu_c,timed_endpoints,41347
qdu_c,wire_length_um,629417
qdu_s,bench_fill_latency_cycles,6
qdu_s,bench_fill_latency_one_pair_cycles,7
qdu_s,bench_fill_latency_queued_one_pair_cycles,9
qdu_s,bench_grant_latency_cycles,3
qdu_s,bench_quads_per_cycle,4
qdu_s,bench_scattered_quads_per_cycle,2.981
qdu_s,cell_area_um2,9288.13
qdu_s,core_area_um2,38055.7
qdu_s,die_area_um2,39793.4
qdu_s,excepted_endpoints,344
qdu_s,exceptions,18
qdu_s,hold_slack_ns,0.001917
qdu_s,max_delays_ns,11.25
qdu_s,period_ns,1.25
qdu_s,power_mw,144.631
qdu_s,setup_slack_ns,0.065713
qdu_s,synth_cells,56622
qdu_s,timed_endpoints,50487
qdu_s,wire_length_um,735667
