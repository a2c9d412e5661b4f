name,figure,value
vsi_channel,bench_frame_overhead_cycles,391396
vsi_channel,bench_lanes,4
vsi_channel,bench_pair_cycles,177
vsi_channel,bench_sweep_cycles,356832
vsi_channel,cell_area_um2,728500
vsi_channel,core_area_um2,2.34965e+06
vsi_channel,die_area_um2,2.41712e+06
vsi_channel,excepted_endpoints,1344
vsi_channel,exceptions,8
vsi_channel,four_sweep_frame_cycles,1.81872e+06
vsi_channel,hold_slack_ns,0.041693
vsi_channel,max_delays_ns,25
vsi_channel,pair_lane_cycles,708
vsi_channel,period_ns,10
vsi_channel,power_mw,41.8183
vsi_channel,setup_slack_ns,0.090345
vsi_channel,synth_cells,41650
vsi_channel,timed_endpoints,22701
vsi_channel,wire_length_um,2.07108e+06
vsi_top,cell_area_um2,382555
vsi_top,core_area_um2,1.20856e+07
vsi_top,die_area_um2,1.24431e+07
vsi_top,excepted_endpoints,1868
vsi_top,exceptions,20
vsi_top,hold_slack_ns,0.0492
vsi_top,max_delays_ns,30
vsi_top,period_ns,10
vsi_top,power_mw,194.186
vsi_top,setup_slack_ns,0.584593
vsi_top,synth_cells,17778
vsi_top,timed_endpoints,13407
vsi_top,wire_length_um,1.76508e+06
