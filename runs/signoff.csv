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
cse,cell_area_um2,9134.68
cse,core_area_um2,26408.7
cse,die_area_um2,27130
cse,excepted_endpoints,2380
cse,exceptions,17
cse,hold_slack_ns,-0.014353
cse,max_delays_ns,1
cse,multicycles,18
cse,period_ns,1
cse,power_mw,98.2206
cse,setup_slack_ns,-0.006555
cse,synth_cells,50036
cse,timed_endpoints,51250
cse,wire_length_um,580113
