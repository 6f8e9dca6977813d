name,figure,value
cse,bench_halfbursts_per_kcycle,1000
cse,bench_latency_early_lane0_cycles,5.697
cse,bench_latency_early_lane1_cycles,5.635
cse,bench_latency_late_lane0_cycles,3.705
cse,bench_latency_late_lane1_cycles,3.647
cse,bench_latency_max_cycles,5.703
cse,bench_latency_min_cycles,3.643
cse,bench_latency_start_lane0_cycles,4.7
cse,bench_latency_start_lane1_cycles,4.64
cse,cell_area_um2,9382.46
cse,core_area_um2,26408.7
cse,die_area_um2,27130
cse,excepted_endpoints,2388
cse,exceptions,18
cse,hold_slack_ns,-0.013801
cse,max_delays_ns,1.12
cse,multicycles,18
cse,period_ns,1
cse,power_mw,99.1562
cse,setup_slack_ns,-0.007471
cse,synth_cells,51617
cse,timed_endpoints,52508
cse,wire_length_um,594963
cse_eco,bench_halfbursts_per_kcycle,1000
cse_eco,bench_latency_early_lane0_cycles,5.697
cse_eco,bench_latency_early_lane1_cycles,5.635
cse_eco,bench_latency_late_lane0_cycles,3.705
cse_eco,bench_latency_late_lane1_cycles,3.647
cse_eco,bench_latency_max_cycles,5.703
cse_eco,bench_latency_min_cycles,3.643
cse_eco,bench_latency_start_lane0_cycles,4.7
cse_eco,bench_latency_start_lane1_cycles,4.64
cse_eco,cell_area_um2,9159.23
cse_eco,core_area_um2,26408.7
cse_eco,die_area_um2,27130
cse_eco,excepted_endpoints,2380
cse_eco,exceptions,17
cse_eco,hold_slack_ns,-0.01453
cse_eco,max_delays_ns,1
cse_eco,multicycles,18
cse_eco,period_ns,1
cse_eco,power_mw,98.2832
cse_eco,setup_slack_ns,-0.008005
cse_eco,synth_cells,50540
cse_eco,timed_endpoints,51283
cse_eco,wire_length_um,585464
