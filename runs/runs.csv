run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
vsi_top_synth_1,2026-12-23,ea18cc2,vsi_top,synth,,,,,,247132,17778,,first synthesis; 16341 cells without ABC buffers; 299862 um2 padded
vsi_top_place_1,2026-12-23,ea18cc2,vsi_top,place,0.881,0.000,-0.646,0.194,,326055,21183,87.4,centre lower band 40%; ideal clocks; partition abstract from placement
vsi_top_place_2,2026-12-23,4810ba5,vsi_top,place,0.951,0.000,-0.627,0.191,,325812,21146,87.4,centre lower band 65%; ideal clocks; partition abstract from placement
