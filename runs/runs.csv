run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
vsi_top_synth_1,2026-12-23,ea18cc2,vsi_top,synth,,,,,,247132,17778,,first synthesis; 16341 cells without ABC buffers; 299862 um2 padded
vsi_top_place_1,2026-12-23,ea18cc2,vsi_top,place,0.881,0.000,-0.646,0.194,,326055,21183,87.4,centre lower band 40%; ideal clocks; partition abstract from placement
vsi_top_place_2,2026-12-23,4810ba5,vsi_top,place,0.951,0.000,-0.627,0.191,,325812,21146,87.4,centre lower band 65%; ideal clocks; partition abstract from placement
vsi_channel_synth_1,2026-12-23,cc98e65,vsi_channel,synth,,,,,,633674,45368,,first synthesis; 34538 cells without ABC buffers; 620514 um2 padded
vsi_channel_place_1,2026-12-23,cc98e65,vsi_channel,place,-2.033,-5.400,-0.628,,,,,,flow SDC with case analysis left scan_en unbuffered; 11 ns slew at u_state A_MEN
vsi_channel_place_2,2026-12-23,cc98e65,vsi_channel,place,0.001,0.000,-0.626,,,,,,flow SDC leaves test controls free; RTL f01f325
vsi_channel_place_3,2026-12-23,5edaba9,vsi_channel,place,-0.595,-2.944,-0.626,,,,,,newer RTL; lanes path 40 levels; first abstract for the top
vsi_channel_place_4,2026-12-23,c377a9a,vsi_channel,place,-0.120,-0.120,-0.615,0.099,,666732,43992,54.5,RTL 09a57c3; ideal clocks; abstract and views rewritten
