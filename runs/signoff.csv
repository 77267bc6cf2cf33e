name,figure,value
emt_tile,bench_tile_cycles_per_edge,9
emt_tile,cell_area_um2,5770.75
emt_tile,core_area_um2,9825.99
emt_tile,die_area_um2,10046.9
emt_tile,excepted_endpoints,0
emt_tile,exceptions,1
emt_tile,hold_slack_ns,0.005788
emt_tile,period_ns,0.937
emt_tile,power_mw,11.0316
emt_tile,setup_slack_ns,0.010444
emt_tile,synth_cells,36282
emt_tile,timed_endpoints,28933
emt_tile,wire_length_um,150935
emt_top,bench_edges_per_kcycle,871
emt_top,bench_idle_end_ns,34843
emt_top,bench_idle_start_ns,31091
emt_top,bench_load_end_ns,20352
emt_top,bench_load_start_ns,1592
emt_top,bench_pairs_per_kcycle,7870
emt_top,cell_area_um2,13193.8
emt_top,core_area_um2,120205
emt_top,die_area_um2,122500
emt_top,excepted_endpoints,36
emt_top,exceptions,3
emt_top,hold_slack_ns,-0.024059
emt_top,period_ns,0.937
emt_top,power_mw,174.131
emt_top,setup_slack_ns,-0.042633
emt_top,synth_cells,80764
emt_top,timed_endpoints,90042
emt_top,wire_length_um,841843
