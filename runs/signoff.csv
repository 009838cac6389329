name,figure,value
ogp,bench_cycles,3900
ogp,bench_lanes,7
ogp,bench_latency_cycles,8
ogp,bench_nodes_per_cycle,5.036
ogp,bench_pt_crowded_cycles_per_point,2.998
ogp,bench_pt_cycles_per_point,2.998
ogp,bench_pt_pipe_cycles_per_point,2.997
ogp,bench_pt_short_tiles_cycles_per_point,2.998
ogp,cell_area_um2,10844.9
ogp,core_area_um2,35465.3
ogp,die_area_um2,37210
ogp,excepted_endpoints,3494
ogp,exceptions,20
ogp,hold_slack_ns,0.004377
ogp,lookup_rate_margin,0.369333
ogp,max_delays_ns,36.727
ogp,period_ns,0.727
ogp,power_mw,170.735
ogp,setup_slack_ns,0.014202
ogp,synth_cells,59314
ogp,timed_endpoints,54474
ogp,wire_length_um,569066
