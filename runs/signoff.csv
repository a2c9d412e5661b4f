name,figure,value
vsi_channel,bench_frame_overhead_cycles,560884
vsi_channel,bench_lanes,3
vsi_channel,bench_pair_cycles,257
vsi_channel,bench_sweep_cycles,518112
vsi_channel,cell_area_um2,727037
vsi_channel,core_area_um2,2.32145e+06
vsi_channel,die_area_um2,2.38846e+06
vsi_channel,excepted_endpoints,1456
vsi_channel,exceptions,8
vsi_channel,four_sweep_frame_cycles,2.63333e+06
vsi_channel,hold_slack_ns,0.031684
vsi_channel,max_delays_ns,25
vsi_channel,outline_die_area_um2,2.38846e+06
vsi_channel,pair_lane_cycles,771
vsi_channel,period_ns,10
vsi_channel,power_mw,39.8805
vsi_channel,setup_slack_ns,0.083258
vsi_channel,synth_cells,38924
vsi_channel,timed_endpoints,23169
vsi_channel,wire_length_um,1.94554e+06
vsi_top,cell_area_um2,384517
vsi_top,core_area_um2,1.19616e+07
vsi_top,die_area_um2,1.2316e+07
vsi_top,excepted_endpoints,1874
vsi_top,exceptions,20
vsi_top,hold_slack_ns,0.080409
vsi_top,max_delays_ns,30
vsi_top,outline_die_area_um2,1.2316e+07
vsi_top,period_ns,10
vsi_top,power_mw,186.525
vsi_top,setup_slack_ns,0.384291
vsi_top,synth_cells,17678
vsi_top,timed_endpoints,13415
vsi_top,wire_length_um,1.75739e+06
