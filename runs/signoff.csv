name,figure,value
bary_tile,bench_tile_cycles_per_quad,60
bary_tile,bench_tile_header_delay,7
bary_tile,cell_area_um2,5351.41
bary_tile,core_area_um2,8168.3
bary_tile,die_area_um2,8398.08
bary_tile,excepted_endpoints,1860
bary_tile,exceptions,7
bary_tile,hold_slack_ns,0.010613
bary_tile,max_delays_ns,0.694
bary_tile,period_ns,0.694
bary_tile,power_mw,20.5442
bary_tile,setup_slack_ns,0.019377
bary_tile,synth_cells,27922
bary_tile,timed_endpoints,27798
bary_tile,wire_length_um,168216
