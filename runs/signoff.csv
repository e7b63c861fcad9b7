name,figure,value
hiz_slice,bench_cull_pixels_per_cycle,768
hiz_slice,bench_latency_cycles,5
hiz_slice,bench_query_lanes,3
hiz_slice,cell_area_um2,5053.72
hiz_slice,core_area_um2,30216.2
hiz_slice,cull_rate_per_lane,256
hiz_slice,die_area_um2,30987.2
hiz_slice,excepted_endpoints,13178
hiz_slice,exceptions,5
hiz_slice,hold_slack_ns,0.002558
hiz_slice,max_delays_ns,10.909
hiz_slice,period_ns,0.909
hiz_slice,power_mw,68.3912
hiz_slice,setup_slack_ns,0.025305
hiz_slice,synth_cells,25652
hiz_slice,timed_endpoints,34505
hiz_slice,wire_length_um,372995
hiz_slice_revb,bench_cull_pixels_per_cycle,768
hiz_slice_revb,bench_latency_cycles,5
hiz_slice_revb,bench_query_lanes,3
hiz_slice_revb,cell_area_um2,5061.23
hiz_slice_revb,core_area_um2,30216.2
hiz_slice_revb,cull_rate_per_lane,256
hiz_slice_revb,die_area_um2,30987.2
hiz_slice_revb,excepted_endpoints,13184
hiz_slice_revb,exceptions,5
hiz_slice_revb,hold_slack_ns,0.002511
hiz_slice_revb,max_delays_ns,10.909
hiz_slice_revb,period_ns,0.909
hiz_slice_revb,power_mw,68.4069
hiz_slice_revb,setup_slack_ns,0.025405
hiz_slice_revb,synth_cells,26663
hiz_slice_revb,timed_endpoints,34520
hiz_slice_revb,wire_length_um,373667
quincy_hiz,bench_cull_pixels_per_cycle,6144
quincy_hiz,bench_query_lanes,3
quincy_hiz,cell_area_um2,6165.91
quincy_hiz,core_area_um2,129892
quincy_hiz,cull_rate_per_lane,2048
quincy_hiz,die_area_um2,393291
quincy_hiz,excepted_endpoints,202
quincy_hiz,exceptions,5
quincy_hiz,hold_slack_ns,0.010057
quincy_hiz,max_delays_ns,0.909
quincy_hiz,period_ns,0.909
quincy_hiz,power_mw,634.082
quincy_hiz,setup_slack_ns,0.030127
quincy_hiz,synth_cells,10906
quincy_hiz,timed_endpoints,36522
quincy_hiz,wire_length_um,2.77328e+06
quincy_hiz_revb,bench_cull_pixels_per_cycle,6144
quincy_hiz_revb,bench_query_lanes,3
quincy_hiz_revb,cell_area_um2,6165.91
quincy_hiz_revb,core_area_um2,129892
quincy_hiz_revb,cull_rate_per_lane,2048
quincy_hiz_revb,die_area_um2,393291
quincy_hiz_revb,excepted_endpoints,202
quincy_hiz_revb,exceptions,5
quincy_hiz_revb,hold_slack_ns,0.010057
quincy_hiz_revb,max_delays_ns,0.909
quincy_hiz_revb,period_ns,0.909
quincy_hiz_revb,power_mw,634.168
quincy_hiz_revb,setup_slack_ns,0.029605
quincy_hiz_revb,synth_cells,10906
quincy_hiz_revb,timed_endpoints,36522
quincy_hiz_revb,wire_length_um,2.77328e+06
