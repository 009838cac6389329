name,figure,value
ogp,bench_cycles,3900
ogp,bench_lanes,7
ogp,bench_latency_cycles,8
ogp,bench_nodes_per_cycle,5.036
ogp,bench_pt_crowded_cycles_per_point,2.998
ogp,bench_pt_cycles_per_point,2.998
ogp,bench_pt_one_bank_cycles_per_point,4.051
ogp,bench_pt_pipe_cycles_per_point,2.997
ogp,bench_pt_short_tiles_cycles_per_point,2.998
ogp,cell_area_um2,10979.8
ogp,cell_power_mw,17.4834
ogp,core_area_um2,35465.3
ogp,die_area_um2,37210
ogp,excepted_endpoints,3512
ogp,exceptions,22
ogp,hold_slack_ns,0.005908
ogp,lookup_rate_margin,0.369333
ogp,max_delays_ns,38.181
ogp,period_ns,0.727
ogp,power_mw,154.422
ogp,setup_slack_ns,0.009597
ogp,synth_cells,58586
ogp,timed_endpoints,54546
ogp,wire_length_um,576268
ogp_1375,bench_cycles,3922
ogp_1375,bench_first_latency_cycles,9
ogp_1375,bench_lanes,7
ogp_1375,bench_latency_cycles,10
ogp_1375,bench_nodes_per_cycle,4.868
ogp_1375,bench_one_grant_latency_cycles,9
ogp_1375,bench_pt_crowded_cycles_per_point,2.999
ogp_1375,bench_pt_cycles_per_point,2.996
ogp_1375,bench_pt_one_bank_cycles_per_point,4.051
ogp_1375,bench_pt_pipe_cycles_per_point,2.997
ogp_1375,bench_pt_short_tiles_cycles_per_point,2.996
ogp_1375,bench_tile_nodes_per_cycle,5.247
ogp_1375,cell_area_um2,11460.8
ogp_1375,cell_power_mw,18.9219
ogp_1375,core_area_um2,35465.3
ogp_1375,die_area_um2,37210
ogp_1375,excepted_endpoints,3494
ogp_1375,exceptions,20
ogp_1375,hold_slack_ns,0.00539
ogp_1375,lookup_rate_margin,0.201333
ogp_1375,max_delays_ns,36.727
ogp_1375,period_ns,0.727
ogp_1375,power_mw,155.856
ogp_1375,setup_slack_ns,0.002075
ogp_1375,synth_cells,64040
ogp_1375,tile_rate_margin,0.580333
ogp_1375,timed_endpoints,57526
ogp_1375,wire_length_um,608186
ogp_1600,bench_cycles,4059
ogp_1600,bench_first_latency_cycles,9
ogp_1600,bench_lanes,7
ogp_1600,bench_latency_cycles,10
ogp_1600,bench_nodes_per_cycle,4.868
ogp_1600,bench_one_grant_latency_cycles,9
ogp_1600,bench_pt_crowded_cycles_per_point,2.999
ogp_1600,bench_pt_cycles_per_point,2.996
ogp_1600,bench_pt_one_bank_cycles_per_point,4.051
ogp_1600,bench_pt_pipe_cycles_per_point,2.997
ogp_1600,bench_pt_short_tiles_cycles_per_point,2.996
ogp_1600,bench_tile_nodes_per_cycle,5.247
ogp_1600,cell_area_um2,11491.4
ogp_1600,core_area_um2,35465.3
ogp_1600,die_area_um2,37210
ogp_1600,excepted_endpoints,3494
ogp_1600,exceptions,20
ogp_1600,hold_slack_ns,0.001676
ogp_1600,lookup_rate_margin,0.201333
ogp_1600,max_delays_ns,36.625
ogp_1600,period_ns,0.625
ogp_1600,power_mw,181.129
ogp_1600,setup_slack_ns,0.010706
ogp_1600,synth_cells,62194
ogp_1600,tile_rate_margin,0.580333
ogp_1600,timed_endpoints,57526
ogp_1600,wire_length_um,627337
release-1.1,bench_cycles,3900
release-1.1,bench_lanes,7
release-1.1,bench_latency_cycles,8
release-1.1,bench_nodes_per_cycle,5.036
release-1.1,bench_pt_crowded_cycles_per_point,2.998
release-1.1,bench_pt_cycles_per_point,2.998
release-1.1,bench_pt_pipe_cycles_per_point,2.997
release-1.1,bench_pt_short_tiles_cycles_per_point,2.998
release-1.1,cell_area_um2,10844.9
release-1.1,core_area_um2,35465.3
release-1.1,die_area_um2,37210
release-1.1,excepted_endpoints,3494
release-1.1,exceptions,20
release-1.1,hold_slack_ns,0.004377
release-1.1,lookup_rate_margin,0.369333
release-1.1,max_delays_ns,36.727
release-1.1,period_ns,0.727
release-1.1,power_mw,170.735
release-1.1,setup_slack_ns,0.014202
release-1.1,synth_cells,59314
release-1.1,timed_endpoints,54474
release-1.1,wire_length_um,569066
