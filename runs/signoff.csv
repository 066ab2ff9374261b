name,figure,value
pfu,bench_cycles,7395
pfu,bench_hit_setups_per_kcycle,1000
pfu,bench_hit_window_end_ns,7094
pfu,bench_hit_window_start_ns,1894
pfu,bench_short_tile_1_setups_per_kcycle,37
pfu,bench_short_tile_2_setups_per_kcycle,75
pfu,bench_short_tile_4_setups_per_kcycle,148
pfu,bench_short_tile_8_setups_per_kcycle,293
pfu,cell_area_um2,6279.55
pfu,core_area_um2,28464.4
pfu,die_area_um2,29218.1
pfu,excepted_endpoints,1196
pfu,exceptions,44
pfu,hold_slack_ns,0.010285
pfu,max_delays_ns,4.9
pfu,period_ns,1
pfu,power_mw,60.3152
pfu,setup_slack_ns,0.023035
pfu,synth_cells,33041
pfu,timed_endpoints,39954
pfu,wire_length_um,432643
pfu_1g1,bench_cycles,7466
pfu_1g1,bench_hit_setups_per_kcycle,1000
pfu_1g1,bench_hit_window_end_ns,6488
pfu_1g1,bench_hit_window_start_ns,1733
pfu_1g1,bench_short_tile_1_setups_per_kcycle,37
pfu_1g1,bench_short_tile_2_setups_per_kcycle,75
pfu_1g1,bench_short_tile_4_setups_per_kcycle,148
pfu_1g1,bench_short_tile_8_setups_per_kcycle,293
pfu_1g1,cell_area_um2,6332.98
pfu_1g1,core_area_um2,28464.4
pfu_1g1,die_area_um2,29218.1
pfu_1g1,excepted_endpoints,1226
pfu_1g1,exceptions,54
pfu_1g1,hold_slack_ns,0.010746
pfu_1g1,max_delays_ns,5.809
pfu_1g1,period_ns,0.909
pfu_1g1,power_mw,67.5073
pfu_1g1,setup_slack_ns,0.042387
pfu_1g1,synth_cells,33578
pfu_1g1,timed_endpoints,39994
pfu_1g1,wire_length_um,428870
pfu_1g1_eco2,bench_cycles,7466
pfu_1g1_eco2,bench_hit_latency_cycles,8
pfu_1g1_eco2,bench_hit_setups_per_kcycle,1000
pfu_1g1_eco2,bench_hit_window_end_ns,6488
pfu_1g1_eco2,bench_hit_window_start_ns,1733
pfu_1g1_eco2,bench_short_tile_1_setups_per_kcycle,37
pfu_1g1_eco2,bench_short_tile_2_setups_per_kcycle,75
pfu_1g1_eco2,bench_short_tile_4_setups_per_kcycle,148
pfu_1g1_eco2,bench_short_tile_8_setups_per_kcycle,293
pfu_1g1_eco2,cell_area_um2,6332.98
pfu_1g1_eco2,core_area_um2,28464.4
pfu_1g1_eco2,die_area_um2,29218.1
pfu_1g1_eco2,excepted_endpoints,1226
pfu_1g1_eco2,exceptions,54
pfu_1g1_eco2,hold_slack_ns,0.010746
pfu_1g1_eco2,max_delays_ns,5.809
pfu_1g1_eco2,period_ns,0.909
pfu_1g1_eco2,power_mw,67.5074
pfu_1g1_eco2,setup_slack_ns,0.023876
pfu_1g1_eco2,synth_cells,33385
pfu_1g1_eco2,timed_endpoints,39994
pfu_1g1_eco2,wire_length_um,429018
pfu_compact,bench_cycles,7395
pfu_compact,bench_hit_latency_cycles,7
pfu_compact,bench_hit_setups_per_kcycle,1000
pfu_compact,bench_hit_window_end_ns,7094
pfu_compact,bench_hit_window_start_ns,1894
pfu_compact,bench_short_tile_1_setups_per_kcycle,37
pfu_compact,bench_short_tile_2_setups_per_kcycle,75
pfu_compact,bench_short_tile_4_setups_per_kcycle,148
pfu_compact,bench_short_tile_8_setups_per_kcycle,293
pfu_compact,cell_area_um2,6328.73
pfu_compact,core_area_um2,21002.2
pfu_compact,die_area_um2,21636.8
pfu_compact,excepted_endpoints,1226
pfu_compact,exceptions,54
pfu_compact,hold_slack_ns,0.008678
pfu_compact,max_delays_ns,4.9
pfu_compact,period_ns,1
pfu_compact,power_mw,61.952
pfu_compact,setup_slack_ns,0.0283
pfu_compact,synth_cells,32989
pfu_compact,timed_endpoints,39994
pfu_compact,wire_length_um,399172
pfu_eco1,bench_cycles,7395
pfu_eco1,bench_hit_setups_per_kcycle,1000
pfu_eco1,bench_hit_window_end_ns,7094
pfu_eco1,bench_hit_window_start_ns,1894
pfu_eco1,bench_short_tile_1_setups_per_kcycle,37
pfu_eco1,bench_short_tile_2_setups_per_kcycle,75
pfu_eco1,bench_short_tile_4_setups_per_kcycle,148
pfu_eco1,bench_short_tile_8_setups_per_kcycle,293
pfu_eco1,cell_area_um2,6310.01
pfu_eco1,core_area_um2,28464.4
pfu_eco1,die_area_um2,29218.1
pfu_eco1,excepted_endpoints,1224
pfu_eco1,exceptions,52
pfu_eco1,hold_slack_ns,0.010271
pfu_eco1,max_delays_ns,4.9
pfu_eco1,period_ns,1
pfu_eco1,power_mw,60.3501
pfu_eco1,setup_slack_ns,0.022713
pfu_eco1,synth_cells,33247
pfu_eco1,timed_endpoints,39994
pfu_eco1,wire_length_um,435083
pfu_lp,bench_cycles,7395
pfu_lp,bench_hit_latency_cycles,7
pfu_lp,bench_hit_setups_per_kcycle,1000
pfu_lp,bench_hit_window_end_ns,7094
pfu_lp,bench_hit_window_start_ns,1894
pfu_lp,bench_short_tile_1_setups_per_kcycle,37
pfu_lp,bench_short_tile_2_setups_per_kcycle,75
pfu_lp,bench_short_tile_4_setups_per_kcycle,148
pfu_lp,bench_short_tile_8_setups_per_kcycle,293
pfu_lp,cell_area_um2,6263.33
pfu_lp,cell_power_mw,16.1543
pfu_lp,core_area_um2,28464.4
pfu_lp,die_area_um2,29218.1
pfu_lp,excepted_endpoints,1226
pfu_lp,exceptions,54
pfu_lp,hold_slack_ns,0.009992
pfu_lp,max_delays_ns,4.9
pfu_lp,period_ns,1
pfu_lp,power_mw,45.2306
pfu_lp,setup_slack_ns,0.031889
pfu_lp,synth_cells,30588
pfu_lp,timed_endpoints,40094
pfu_lp,wire_length_um,438417
pfu_m8,bench_cycles,7395
pfu_m8,bench_hit_latency_cycles,7
pfu_m8,bench_hit_setups_per_kcycle,1000
pfu_m8,bench_hit_window_end_ns,7094
pfu_m8,bench_hit_window_start_ns,1894
pfu_m8,bench_short_tile_1_setups_per_kcycle,37
pfu_m8,bench_short_tile_2_setups_per_kcycle,75
pfu_m8,bench_short_tile_4_setups_per_kcycle,148
pfu_m8,bench_short_tile_8_setups_per_kcycle,293
pfu_m8,cell_area_um2,6082.92
pfu_m8,cell_power_mw,15.6306
pfu_m8,core_area_um2,28464.4
pfu_m8,die_area_um2,29218.1
pfu_m8,excepted_endpoints,542
pfu_m8,exceptions,50
pfu_m8,hold_slack_ns,0.014274
pfu_m8,max_delays_ns,3.5
pfu_m8,period_ns,1
pfu_m8,power_mw,40.4065
pfu_m8,setup_slack_ns,0.036848
pfu_m8,synth_cells,30004
pfu_m8,timed_endpoints,40052
pfu_m8,wire_length_um,380628
