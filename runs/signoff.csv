name,figure,value
bary_tile,bench_tile_cycles_per_quad,60
bary_tile,bench_tile_header_delay,7
bary_tile,cell_area_um2,5364.46
bary_tile,core_area_um2,7959.75
bary_tile,die_area_um2,8188.13
bary_tile,excepted_endpoints,1860
bary_tile,exceptions,7
bary_tile,hold_slack_ns,0.010001
bary_tile,max_delays_ns,0.694
bary_tile,period_ns,0.694
bary_tile,power_mw,20.645
bary_tile,setup_slack_ns,0.021587
bary_tile,synth_cells,27922
bary_tile,timed_endpoints,27798
bary_tile,wire_length_um,169065
bary_top,bench_cycles_per_quad,3.75
bary_top,bench_cycles_per_quad_after_empty,3.77
bary_top,bench_header_latency_tile0,14
bary_top,bench_header_latency_tile15,21
bary_top,bench_header_latency_tile7,21
bary_top,bench_header_latency_tile8,14
bary_top,cell_area_um2,1181.08
bary_top,core_area_um2,148925
bary_top,die_area_um2,156585
bary_top,excepted_endpoints,160
bary_top,exceptions,15
bary_top,hold_slack_ns,0.002855
bary_top,max_delays_ns,0.694
bary_top,period_ns,0.694
bary_top,power_mw,383.3
bary_top,setup_slack_ns,0.002945
bary_top,synth_cells,4547
bary_top,timed_endpoints,19612
bary_top,wire_length_um,154994
bary_top_eco,bench_cycles_per_quad,3.75
bary_top_eco,bench_cycles_per_quad_after_empty,3.77
bary_top_eco,bench_cycles_per_quad_k15,4
bary_top_eco,bench_cycles_per_quad_k8,7.5
bary_top_eco,bench_header_latency_tile0,14
bary_top_eco,bench_header_latency_tile15,21
bary_top_eco,bench_header_latency_tile7,21
bary_top_eco,bench_header_latency_tile8,14
bary_top_eco,cell_area_um2,1241.97
bary_top_eco,core_area_um2,148925
bary_top_eco,die_area_um2,156585
bary_top_eco,excepted_endpoints,236
bary_top_eco,exceptions,19
bary_top_eco,hold_slack_ns,0.002701
bary_top_eco,max_delays_ns,0.694
bary_top_eco,period_ns,0.694
bary_top_eco,power_mw,382.905
bary_top_eco,setup_slack_ns,0.002077
bary_top_eco,synth_cells,4740
bary_top_eco,timed_endpoints,19730
bary_top_eco,wire_length_um,163251
bary_top_reset,bench_cycles_per_quad,3.75
bary_top_reset,bench_cycles_per_quad_after_empty,3.77
bary_top_reset,bench_cycles_per_quad_k15,4
bary_top_reset,bench_cycles_per_quad_k8,7.5
bary_top_reset,bench_header_latency_tile0,14
bary_top_reset,bench_header_latency_tile15,21
bary_top_reset,bench_header_latency_tile7,21
bary_top_reset,bench_header_latency_tile8,14
bary_top_reset,cell_area_um2,1245.45
bary_top_reset,core_area_um2,148925
bary_top_reset,die_area_um2,156585
bary_top_reset,excepted_endpoints,236
bary_top_reset,exceptions,19
bary_top_reset,hold_slack_ns,0.001485
bary_top_reset,max_delays_ns,0.694
bary_top_reset,period_ns,0.694
bary_top_reset,power_mw,382.909
bary_top_reset,setup_slack_ns,0.00274
bary_top_reset,synth_cells,4881
bary_top_reset,timed_endpoints,19860
bary_top_reset,wire_length_um,164262
bary_top_scan,bench_cycles_per_quad,3.75
bary_top_scan,bench_cycles_per_quad_after_empty,3.77
bary_top_scan,bench_cycles_per_quad_k15,4
bary_top_scan,bench_cycles_per_quad_k8,7.5
bary_top_scan,bench_header_latency_tile0,14
bary_top_scan,bench_header_latency_tile15,21
bary_top_scan,bench_header_latency_tile7,21
bary_top_scan,bench_header_latency_tile8,14
bary_top_scan,cell_area_um2,1243.83
bary_top_scan,core_area_um2,148925
bary_top_scan,die_area_um2,156585
bary_top_scan,excepted_endpoints,236
bary_top_scan,exceptions,19
bary_top_scan,hold_slack_ns,0.002506
bary_top_scan,max_delays_ns,0.694
bary_top_scan,period_ns,0.694
bary_top_scan,power_mw,382.902
bary_top_scan,setup_slack_ns,0.00144
bary_top_scan,synth_cells,4740
bary_top_scan,timed_endpoints,19848
bary_top_scan,wire_length_um,163800
bary_top_timing,bench_cycles_per_quad,3.75
bary_top_timing,bench_cycles_per_quad_after_empty,3.77
bary_top_timing,bench_cycles_per_quad_k15,4
bary_top_timing,bench_cycles_per_quad_k8,7.5
bary_top_timing,bench_header_latency_tile0,14
bary_top_timing,bench_header_latency_tile15,21
bary_top_timing,bench_header_latency_tile7,21
bary_top_timing,bench_header_latency_tile8,14
bary_top_timing,cell_area_um2,1245.45
bary_top_timing,core_area_um2,148925
bary_top_timing,die_area_um2,156585
bary_top_timing,excepted_endpoints,236
bary_top_timing,exceptions,19
bary_top_timing,hold_slack_ns,0.002735
bary_top_timing,max_delays_ns,0.694
bary_top_timing,period_ns,0.694
bary_top_timing,power_mw,382.907
bary_top_timing,setup_slack_ns,0.005876
bary_top_timing,synth_cells,4881
bary_top_timing,timed_endpoints,19860
bary_top_timing,wire_length_um,164262
