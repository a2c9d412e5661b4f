run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
vsi_top_synth_1,2026-12-23,ea18cc2,vsi_top,synth,,,,,,247132,17778,,first synthesis; 16341 cells without ABC buffers; 299862 um2 padded
vsi_top_place_1,2026-12-23,ea18cc2,vsi_top,place,0.881,0.000,-0.646,0.194,,326055,21183,87.4,centre lower band 40%; ideal clocks; partition abstract from placement
vsi_top_place_2,2026-12-23,4810ba5,vsi_top,place,0.951,0.000,-0.627,0.191,,325812,21146,87.4,centre lower band 65%; global-route probe 2311 overflow at -33.6 ns
vsi_channel_synth_1,2026-12-23,cc98e65,vsi_channel,synth,,,,,,633674,45368,,first synthesis; 34538 cells without ABC buffers; 620514 um2 padded
vsi_channel_place_1,2026-12-23,cc98e65,vsi_channel,place,-2.033,-5.400,-0.628,,,,,,flow SDC with case analysis left scan_en unbuffered; 11 ns slew at u_state A_MEN
vsi_channel_place_2,2026-12-23,cc98e65,vsi_channel,place,0.001,0.000,-0.626,,,,,,flow SDC leaves test controls free; RTL f01f325
vsi_channel_place_3,2026-12-23,5edaba9,vsi_channel,place,-0.595,-2.944,-0.626,,,,,,newer RTL; lanes path 40 levels; first abstract for the top
vsi_channel_place_4,2026-12-23,c377a9a,vsi_channel,place,-0.120,-0.120,-0.615,0.099,,666732,43992,54.5,RTL 09a57c3; ideal clocks; abstract and views rewritten
vsi_top_place_3,2026-12-23,c377a9a,vsi_top,place,1.015,0.000,-0.641,0.192,,325906,21126,87.4,SRAM Metal5 straps 25.2 um; global-route probe still congested (1718 gcells) at -27.9 ns
vsi_top_place_4,2026-12-23,6a47a6a,vsi_top,place,0.315,0.000,-0.628,0.193,,326196,21205,86.3,centre 1014.72 um; global-route probe without overflow at -0.915 ns before repair
vsi_top_place_5,2026-12-23,6a47a6a,vsi_top,place,0.773,0.000,-0.621,0.193,,327185,21267,86.3,partition abstract 2058.24 um; scan_en unbuffered; global-route probe -1.682 ns at u_image A_MEN
vsi_top_place_6,2026-12-23,7a6ef3d,vsi_top,place,0.847,0.000,-0.616,0.190,,328584,21604,86.3,flow SDC with test controls free; global-route probe without overflow at -0.350 ns before repair
vsi_channel_place_5,2026-12-23,e1b11eb,vsi_channel,place,-0.148,-0.467,-0.608,0.099,,669811,44233,54.7,core height 1398.6 um for a 5:1 top; die 1700.16 x 1421.70 um; 5 slew violators at SRAM inputs
vsi_top_place_7,2026-12-23,e1b11eb,vsi_top,place,0.608,0.000,-0.635,0.100,,329406,21680,85.6,partition 1700.16 x 1421.70 um; die 7894.08 x 1576.26 um (5.01:1); global-route probe without overflow at +0.289 ns
vsi_channel_route_1a,2026-12-23,78739b1,vsi_channel,grt,,,,14957,,,,,stopped; 30-row channels, lanes drawn into channel A; overflow tracks after 25 iterations; placed setup -0.148
vsi_channel_route_1b,2026-12-23,78739b1 modified,vsi_channel,grt,,,,14215,,,,,stopped; flops fixed at macro pins and soft blockages; overflow tracks after 10 iterations; placed setup -0.719
vsi_channel_route_1c,2026-12-23,78739b1 modified,vsi_channel,grt,,,,3576,,,,,stopped; 45-row channels; overflow tracks after 20 iterations; placed setup -1.221
vsi_channel_route_1d,2026-12-23,ee32615,vsi_channel,grt,-0.021,,0.051,0,,,,,write word split per channel and bands blocked; converged after 7 extra iterations; placed setup 0.264
vsi_channel_final_1,2026-12-23,ee32615,vsi_channel,final,,,-0.081,0,0,726656,,57.1,routed; no router markers; setup met at every corner; hold from signoff_vsi_channel_1
vsi_top_final_1,2026-12-24,b04a677,vsi_top,final,-0.303,-3.445,-0.041,0,0,377691,,86.0,routed over the routed partition's views; figures from signoff_vsi_top_1
signoff_vsi_channel_1,2026-12-24,ee32615,vsi_channel,signoff,,,-0.081,,,,,,whole run; open items in signoff/pending
signoff_vsi_top_1,2026-12-24,b04a677,vsi_top,signoff,-0.303,-3.445,-0.041,,,,,,whole run; open items in signoff/pending
power_estimate_channel,2026-12-24,ee32615,vsi_channel,signoff,,,,,,,,,power and ir alone with +test=full_scale; 40.283 mW; ir 0.155%
signoff_vsi_channel_base,2026-12-24,22a6b26,vsi_channel,signoff,0.194,,-0.081,,0,726656,,57.1,whole run on the base database; DRC clean (main rules); power 41.78 mW; IR 0.157%; FAIL on stale pending rows
vsi_channel_eco_1,2026-12-24,22a6b26,vsi_channel,eco,0.194,,0.050,,0,,,,first ECO round; stage's own timing; sign-off then found slew at 10 SRAM inputs
vsi_top_eco_1,2026-12-24,22a6b26,vsi_top,eco,0.079,,0.051,,0,,,,first ECO round; stage's own timing; sign-off then found setup -0.074 and the old slew and capacitance misses
vsi_channel_eco_2,2026-12-24,76ddebc,vsi_channel,eco,0.192,,-0.012,,0,728258,,57.2,second ECO round; figures from signoff_vsi_channel_2
vsi_top_eco_2,2026-12-24,76ddebc,vsi_top,eco,,,,,0,378736,,86.0,second ECO round; setup and hold met in signoff_vsi_top_2
signoff_vsi_channel_2,2026-12-24,76ddebc,vsi_channel,signoff,0.192,,-0.012,,0,728258,,57.2,whole run; 28 passed; fails hold by 0.012 ns on one endpoint
signoff_vsi_top_2,2026-12-24,76ddebc,vsi_top,signoff,,,,,,378736,,86.0,whole run; setup and hold met; 3 slew and 1 capacitance pins; DRC still running at this record
flat_timing_2,2026-12-24,76ddebc,vsi_top,flat,-0.169,,-0.038,,,,,,flat across the hierarchy with the top's hand-off SDC; misses inside the partitions
vsi_channel_eco_3,2026-12-24,7801a79,vsi_channel,eco,0.192,,0.051,,0,728482,,57.2,two-pass ECO; stage's own timing after pass 2; rebuilt from an empty build directory
vsi_top_eco_3,2026-12-24,7801a79,vsi_top,eco,0.244,,0.051,,0,378789,,86.0,two-pass ECO; stage's own timing after pass 2
signoff_vsi_channel_3,2026-12-24,7801a79,vsi_channel,signoff,0.192,,0.037,,0,728482,,57.2,whole run; SIGNOFF PASS; 29 passed; power 41.82 mW; IR 0.158%
signoff_vsi_top_3a,2026-12-24,7801a79,vsi_top,signoff,,,,,,378789,,86.0,whole run stopped after its LVS reached the partition before the partition's run had passed; other checks up to then passed
signoff_vsi_top_3,2026-12-24,7801a79,vsi_top,signoff,0.143,,0.051,,0,378789,,86.0,whole run; SIGNOFF PASS; 29 passed; power 194.5 mW; IR 0.161%
flat_timing_3a,2026-12-24,7801a79,vsi_top,flat,-0.170,,-0.010,,,,,,kit's Liberty revision 0.1.4; misses inside the partitions
flat_timing_3,2026-12-24,62df19d,vsi_top,flat,0.142,,0.045,,,,,,platform's Liberty as in sign-off; every class met in both modes
rules_check_3,2026-12-24,7801a79,vsi_top,rules,,,,,,,,,trunk pieces below Metal4 966 partition and 535 top; reserved tracks clear; padding met
vsi_channel_trunks_trial,2026-12-24,9e9311b,vsi_channel,route,,,,,0,,,,trial from the base placement; trunk cells off the straps and trunks routed first and held; 0 trunk pieces below Metal4 (was 966)
vsi_channel_base_4,2026-12-24,9e9311b,vsi_channel,route,,,,,0,,,,clean-checkout build; 681 trunk cells moved off the straps; 0 trunk pieces below Metal4; rules PASS
vsi_top_base_4,2026-12-24,9e9311b,vsi_top,route,,,,,0,,,,clean-checkout build; 385 trunk cells moved off the straps; 0 trunk pieces below Metal4; rules PASS
vsi_channel_eco1_4,2026-12-24,0f1baff,vsi_channel,eco,0.108,,0.050,,0,,,,first ECO pass on the clean-checkout build; slacks from the ECO session's report; 235 trunk pieces below Metal4; 3 trunk nets open at sign-off extraction
vsi_channel_eco1_4b,2026-12-24,1c5aa2a,vsi_channel,eco,,,,,0,,,,first ECO pass after the route rerun with guides restored; sign-off extraction passes; 346 trunk pieces below Metal4; second pass not ended
vsi_channel_eco1_4c,2026-12-24,0b99900,vsi_channel,eco,0.108,,0.050,,0,,,,first ECO pass with the route in its own session and the trunks held; 0 trunk pieces below Metal4; 4 padding misses beside antenna diodes (fixed in ce9d8f7)
signoff_vsi_channel_4,2026-12-24,930c8cf,vsi_channel,signoff,0.090,0.000,0.042,,0,728500,44563,,closure run from a clean clone (base at 0b99900); SIGNOFF PASS 29 checks; 0 trunk pieces below Metal4; power 41.82 mW; IR 0.142%; cells without fillers from the eco 6_report
release_vsi_channel_1,2026-12-24,2709218,vsi_channel,signoff,0.090,0.000,0.042,,0,728500,44563,,signoff run --release on the closure run's databases after --record; SIGNOFF PASS 30 checks; nothing open
signoff_vsi_top_4,2026-12-25,1f48ba0,vsi_top,signoff,0.585,0.000,0.049,,0,382555,23764,,closure run; top ECO and sign-off after three ECO fixes pulled into the same clone; SIGNOFF PASS 30 checks; 0 trunk pieces below Metal4; clock slew 141 ps at typical; power 194.2 mW; IR 0.152%
release_vsi_top_1,2026-12-25,1f48ba0,vsi_top,signoff,0.585,0.000,0.049,,0,382555,23764,,signoff run --release on the closure run databases after --record; SIGNOFF PASS 31 checks; nothing open
signoff_vsi_channel_5,2026-12-25,54c750f,vsi_channel,signoff,0.090,0.000,0.042,,0,728500,44563,,closure run: one uninterrupted make signoff from a clean clone; SIGNOFF PASS 29 checks; figures equal to signoff_vsi_channel_4; 0 trunk pieces below Metal4; power 41.82 mW; IR 0.142%
signoff_vsi_top_5,2026-12-25,54c750f,vsi_top,signoff,0.585,0.000,0.049,,0,382555,23764,,closure run: one uninterrupted make signoff from a clean clone; SIGNOFF PASS 30 checks; figures equal to signoff_vsi_top_4; clock slew 141 ps at typical; power 194.2 mW; IR 0.152%; reserved-track DRC of the top GDS passes
release_vsi_channel_2,2026-12-25,54c750f,vsi_channel,signoff,0.090,0.000,0.042,,0,728500,44563,,signoff run --release on the closure run's databases after --record; SIGNOFF PASS 30 checks; nothing open
release_vsi_top_2,2026-12-25,54c750f,vsi_top,signoff,0.585,0.000,0.049,,0,382555,23764,,signoff run --release on the closure run's databases after --record; SIGNOFF PASS 31 checks; nothing open
views_1,2026-12-25,f602a5b,vsi_top,handoff,,,,,,,,,make handoff on the eco databases of signoff_vsi_*_5: six Liberty views of vsi_top from the flat block (same bytes as at 6ca97f1); make timing-model at 7ed60df PASS (most optimistic port +0.0001 ns; most pessimistic -0.013 ns; clock-tree figures 10 ps outside the registers); make antenna-check PASS on 303 pins with its planted fault; make rules-check PASS; the same view check on the 1.0 views FAIL
vsi_channel_place_three_lanes_1,2026-12-25,63bf454,vsi_channel,place,-0.350,-0.895,-0.607,,,,,,three lanes at density 0.55; placed wire 2582722 um; global route overflowed after 30 rounds; stopped
vsi_channel_place_three_lanes_2,2026-12-25,d2b7322,vsi_channel,place,0.305,0.000,-0.639,0,,,,,density 0.60; placed wire 1635681 um; the full build from it missed setup at sign-off by 0.125 ns from newest_row (no record)
vsi_channel_place_three_lanes_3,2026-12-25,be77225,vsi_channel,place,-0.718,-2.162,-0.596,5016,,,,,newest entry through the late operands; placement converged to 2058479 um; global route overflow 5016; stopped
vsi_channel_place_three_lanes_4,2026-12-25,66701b9,vsi_channel,place,0.391,0.000,-0.643,0,,,,,global placement stopped at 20% overflow; placed wire 1593650 um; operand stages +6.159 ns; late operands +4.272 ns
signoff_vsi_channel_6,2026-12-25,66701b9,vsi_channel,signoff,0.129,0.000,0.041,,0,720720,43314,57.5,release 1.1 run: one uninterrupted make signoff from a clean clone; SIGNOFF PASS 29 checks; three lanes; pair_cycles 257; four sweeps and overhead 2633332; die 2388456 um2; power 39.51 mW; IR 0.129%; bench 63 s
signoff_vsi_top_6,2026-12-25,66701b9,vsi_top,signoff,0.299,0.000,0.016,,0,383394,23797,86.0,release 1.1 run: one uninterrupted make signoff from a clean clone; SIGNOFF FAIL: output2798 (res_tdata[3]) at 300.008 fF against 300 fF at slow in both modes; 29 checks passed; power 184.6 mW; IR 0.121%; own checks: flat hold -0.067 ns (prof2_tvalid) and view check (res_tready 0.035 ns optimistic) fail
release_vsi_channel_3,2026-12-25,66701b9,vsi_channel,signoff,0.129,0.000,0.041,,0,720720,43314,57.5,signoff run --release on the databases of signoff_vsi_channel_6 after --record; SIGNOFF PASS 30 checks; nothing open
signoff_vsi_channel_7,2026-12-25,7fa5c07,vsi_channel,signoff,0.129,0.000,0.041,,0,720720,43314,57.5,one uninterrupted make signoff from a clean clone; SIGNOFF PASS 29 checks; the same database as signoff_vsi_channel_6; views measured with the derates; bench 49.9 s
signoff_vsi_top_7,2026-12-25,7fa5c07,vsi_top,signoff,-1.186,-46.470,0.084,,0,383096,23779,86.0,one uninterrupted make signoff from a clean clone; SIGNOFF FAIL: setup and 318.1 fF on fanout12240 (last ECO pass; loads under u_image); port skew 0.583 ns; own checks: flat hold +0.121 ns at top_input_to_partition; view check PASS
vsi_top_grt_b4452fa,2026-12-25,b4452fa,vsi_top,grt,,,,,,,,,make signoff from a clean clone stopped at the top's global route: 30 rounds against overflow then GRT-0183; south pins beside u_image with a hard blockage under it
vsi_top_grt_trial_1,2026-12-25,b4452fa,vsi_top,grt,,,,0,,,,,trial: south pins under u_image with a soft blockage under it; 6 rounds; 271 cells in the strip after the tree
vsi_top_grt_trial_2,2026-12-25,b4452fa,vsi_top,grt,,,,0,,,,,trial: south pins beside u_image and no blockage; 6 rounds; 539 cells in the strip after the tree
vsi_top_grt_trial_3,2026-12-25,28c237b,vsi_top,grt,,,,0,,,,,trial: south pins beside u_image with a soft blockage under it; 2 rounds; 68 cells in the strip after the tree
vsi_top_trial_28c237b,2026-12-25,28c237b,vsi_top,signoff,0.452,0.000,0.083,,0,379576,23616,86.0,top-only trial on 7fa5c07's partition (not a make signoff): SIGNOFF FAIL on u_integ/u_macro/A_DOUT[0] at 64.45 fF against 64 (open row) and record (excepted endpoints 1870 against 1868); port skew 0.424 ns
vsi_top_trial_a21131d,2026-12-26,a21131d,vsi_top,signoff,0.438,0.000,0.083,,0,379874,23626,86.0,top-only trial on 7fa5c07's partition (not a make signoff): every electrical limit met (pending row then unused); record fails as in any unrecorded run; port skew 0.430 ns
signoff_stopped_28c237b,2026-12-25,28c237b,vsi_channel,signoff,,,,,,,,,make signoff stopped during the partition's sign-off (benches ended by a stop signal); no record; figures not used
signoff_vsi_channel_8,2026-12-26,8a6ad1f,vsi_channel,signoff,0.129,0.000,0.041,,0,720720,43314,57.5,one uninterrupted make signoff from a clean clone; SIGNOFF PASS 29 checks; the same database as signoff_vsi_channel_6 and _7; bench 49.5 s; own check timing-model failed at the top (scan_in[0] view 12.6 ps optimistic)
signoff_vsi_top_8,2026-12-26,8a6ad1f,vsi_top,signoff,0.438,0.000,0.083,,0,379874,23626,86.0,one uninterrupted make signoff from a clean clone; SIGNOFF PASS 30 checks; port skew 0.430 ns; power 184.5 mW; IR 0.145%; own check timing-model FAILED (scan_in[0] setup arcs 12.6 ps optimistic); other own checks pass
release_vsi_channel_4,2026-12-26,8a6ad1f,vsi_channel,signoff,0.129,0.000,0.041,,0,720720,43314,57.5,signoff run --release on the databases of signoff_vsi_channel_8 after --record; SIGNOFF PASS 30 checks; nothing open
release_vsi_top_3,2026-12-26,8a6ad1f,vsi_top,signoff,0.438,0.000,0.083,,0,379874,23626,86.0,signoff run --release on the databases of signoff_vsi_top_8 after --record; SIGNOFF PASS 31 checks; nothing open
views_trial_1c5029f,2026-12-26,1c5029f,vsi_top,views,,,,,,,,,top views rewritten by 1c5029f's writer on the databases of signoff_vsi_top_8; make timing-model PASS (most optimistic port 0.0003 ns); partition views byte-equal to the run's
rules_drc_top_8a6ad1f,2026-12-26,8a6ad1f,vsi_top,drc,,,,,0,,,,make rules-drc-top on the top GDS of signoff_vsi_top_8: reserved-track DRC PASS; 6656 metal1_pin_Offgrid markers (the count of the earlier runs; where they lie was not read this time), none at a reserved wire
signoff_vsi_channel_9,2026-12-26,1c5029f,vsi_channel,signoff,0.129,0.000,0.041,,0,720720,43314,57.5,release 1.1 sign-off run: one uninterrupted make signoff from a clean clone; SIGNOFF PASS 29 checks; databases equal to signoff_vsi_channel_8 (DEF and netlist MD5; strmcmp on GDS); bench 70.0 s on a loaded machine
signoff_vsi_top_9,2026-12-26,1c5029f,vsi_top,signoff,0.438,0.000,0.083,,0,379874,23626,86.0,release 1.1 sign-off run: one uninterrupted make signoff from a clean clone; SIGNOFF PASS 30 checks; every own check passes (view check most optimistic 0.0003 ns); databases equal to signoff_vsi_top_8
release_vsi_channel_5,2026-12-26,1c5029f,vsi_channel,signoff,0.129,0.000,0.041,,0,720720,43314,57.5,signoff run --release on the databases of signoff_vsi_channel_9 after --record; SIGNOFF PASS 30 checks; nothing open
release_vsi_top_4,2026-12-26,1c5029f,vsi_top,signoff,0.438,0.000,0.083,,0,379874,23626,86.0,signoff run --release on the databases of signoff_vsi_top_9 after --record; SIGNOFF PASS 31 checks; nothing open
gap_flat_1c5029f,2026-12-26,1c5029f,block,flat,-0.213,,-0.007,,,,,,flat timing of signoff_vsi_top_9's databases on the kit's Liberty 0.1.4 (1c5029f's script with the kit's views): 24 setup endpoints inside the partitions (u_lanes total_alpha[15] to emit_samples[9]) and 22 fast hold endpoints fail; +0.129/+0.044 on 0.1.3
gap_timing_vsi_channel_1c5029f,2026-12-26,1c5029f,vsi_channel,signoff,-0.213,,-0.004,,,,,,signoff run --only timing of signoff_vsi_channel_9's database with the 0.1.4 corners: setup -0.21272 ns on 6 endpoints; fast hold -0.003805 ns at prof_tdata[31]
vsi_channel_synth_0p1p4,2026-12-26,f0e69e8,vsi_channel,synth,,,,,,1184230,38924,,partition synthesis on 0.1.4: 30833 cells without ABC buffers; on 0.1.3 38927 cells and 1186694 um2 (netlists differ)
top_trial_3017ded,2026-12-26,3017ded,vsi_top,signoff,0.187,0.000,0.055,,,,,,top-only trial on 1c5029f's partition and 0.1.3 views with the top's cells on 0.1.4 (not a make signoff): signoff run --only timing PASS; port skew 0.271 ns; every data input buffered at its pin
signoff_stopped_f0e69e8,2026-12-26,f0e69e8,vsi_channel,views,,,,,,,,,make signoff stopped at the partition's views: the writer failed on 102 clock-to-output arcs spread beyond the derates on 0.1.4; ended after that; no record
vsi_channel_place_3dff3fd,2026-12-26,3dff3fd,vsi_channel,place,0.252,0.000,-0.637,,,,,,placed timing on 0.1.4 at slow with scan flops clock gates OCV and uncertainty (partial products worst); +0.391 in 1.1
signoff_vsi_channel_10,2026-12-26,3dff3fd,vsi_channel,signoff,0.114,0.000,0.029,,0,726992,43855,57.8,release 1.2 sign-off run on the kit's Liberty 0.1.4: one uninterrupted make signoff from a clean clone; SIGNOFF PASS 29 checks; bench 64.6 s; SRAM output load at slow 10.2 fF of 64
signoff_vsi_top_10,2026-12-26,3dff3fd,vsi_top,signoff,0.358,0.000,0.073,,0,384165,23882,86.0,release 1.2 sign-off run on 0.1.4: SIGNOFF PASS 30 checks; port skew 0.186 ns; power 186.2 mW; IR 0.176%; every own check passes (view check most optimistic 0.0001 ns; planted view rejected); SRAM output load at slow 55.0 fF of 64
rules_drc_top_3dff3fd,2026-12-26,3dff3fd,vsi_top,drc,,,,,0,,,,make rules-drc-top on the top GDS of signoff_vsi_top_10: reserved-track DRC PASS; 6656 metal1_pin_Offgrid markers (the count of the earlier runs; where they lie was not read this time), none at a reserved wire
flat_timing_013_3dff3fd,2026-12-26,3dff3fd,block,flat,0.328,,0.091,,,,,,flat timing of the 1.2 databases on the platform's Liberty 0.1.3 (STDCELL_LIB_DIR on the command line): PASS in both modes at slow and fast
release_vsi_top_5,2026-12-26,3dff3fd,vsi_top,signoff,0.358,0.000,0.073,,0,384165,23882,86.0,signoff run --release on the databases of signoff_vsi_top_10 after --record; SIGNOFF PASS 31 checks; nothing open
release_vsi_channel_6,2026-12-26,3dff3fd,vsi_channel,signoff,0.114,0.000,0.029,,0,726992,43855,57.8,signoff run --release on the databases of signoff_vsi_channel_10 after --record; SIGNOFF PASS 30 checks; nothing open
signoff_vsi_channel_11,2026-12-26,3a2440e,vsi_channel,signoff,0.114,0.000,0.029,,0,726992,43855,57.8,release 1.2.1 sign-off run: one uninterrupted make signoff from a fresh clone; SIGNOFF PASS 29 checks; eco database byte for byte that of signoff_vsi_channel_10; signoff.csv unchanged
signoff_vsi_top_11,2026-12-26,3a2440e,vsi_top,signoff,0.358,0.000,0.073,,0,384165,23882,86.0,release 1.2.1 sign-off run: SIGNOFF PASS 30 checks; eco database byte for byte that of signoff_vsi_top_10; every own check passes with the view check (pair within -1 ps; boundaries b1 and b2) and view pairs and antenna check and proof and chip trial
views_2,2026-12-26,3a2440e,vsi_top,handoff,,,,,,,,,make handoff in the run of signoff_vsi_*_11: twelve views over data (0.005 0.1 0.5 ns) and clock (0.05 0.35 ns) transitions; make timing-model PASS in 24 sessions (most optimistic -0.0010 ns; most pessimistic -0.048 ns; single files' stated side 0.1409/0.1165/0.1166 ns against 0.1493/0.1220/0.1166); both plants rejected by port name; view pairs PASS
antenna_proof_3a2440e,2026-12-26,3a2440e,vsi_top,antenna,,,,,,,,,make antenna-proof in the run of signoff_vsi_top_11: kit antenna deck on the merged GDS (1394 s) flags scan_mode's 364.42 um Metal2 wire (ratio 247.19; 246.33 by the LEF figures) and not pwrite's 116.52 um wire; make antenna-check PASS 2880 top and 1239 partition figures
chip_trial_3a2440e,2026-12-26,3a2440e,vsi_top,route,,,,0,0,,,,make chip-trial in the run of signoff_vsi_top_11: 751 of 751 reserved tracks counted; 751 nets across the block; 303 of 303 pins connected; no violation; track 375 closed fails naming track_375 (and 374 and 376); 99 s
release_vsi_channel_7,2026-12-26,3a2440e,vsi_channel,signoff,0.114,0.000,0.029,,0,726992,43855,57.8,signoff run --release on the databases of signoff_vsi_channel_11 after --record; SIGNOFF PASS 30 checks; nothing open
release_vsi_top_6,2026-12-26,3a2440e,vsi_top,signoff,0.358,0.000,0.073,,0,384165,23882,86.0,signoff run --release on the databases of signoff_vsi_top_11 after --record; SIGNOFF PASS 31 checks; nothing open
layout_f6b8cdf,2026-12-27,f6b8cdf,vsi_top,route,,,,,1,,,,make signoff from a fresh clone of f6b8cdf (new trunk trace without the Metal4 block beside partition clock pins): SIGNOFF PASS at both levels but the router kept one Metal4 spacing violation at u_chan2/scan_en against the trunk into u_chan2/clk through the main route and both ECO passes; superseded by the run of c5b14ec
signoff_vsi_channel_12,2026-12-27,c5b14ec,vsi_channel,signoff,0.083,0.000,0.032,,0,727037,43858,57.8,release 1.2.2 sign-off run: one uninterrupted make signoff from a fresh clone; SIGNOFF PASS 29 checks; 459 trunk nets (455 by the old trace) none below Metal4
signoff_vsi_top_12,2026-12-27,c5b14ec,vsi_top,signoff,0.308,0.000,0.055,,0,384027,23796,86.0,release 1.2.2 sign-off run: SIGNOFF PASS 30 checks; 289 trunk nets (285 by the old trace) none below Metal4; own checks pass except make timing-model (30 clock-tree figures at slow up to 50.97 ps outside the registers against the 50 ps bracket; pessimistic side)
release_vsi_channel_8,2026-12-27,c5b14ec,vsi_channel,signoff,0.083,0.000,0.032,,0,727037,43858,57.8,signoff run --release on the databases of signoff_vsi_channel_12 after --record; SIGNOFF PASS 30 checks; nothing open
release_vsi_top_7,2026-12-27,c5b14ec,vsi_top,signoff,0.308,0.000,0.055,,0,384027,23796,86.0,signoff run --release on the databases of signoff_vsi_top_12 after --record; SIGNOFF PASS 31 checks; nothing open
table_reset_1,2026-12-27,c5b14ec,vsi_top,rtl,,,,,,,,,tests/top/run.sh +test=table_reset at clk/pclk 10/20 17.7/20.2 10/40 20/20 ns: PASS with 0 lost writes (FAIL on the RTL of f479972 with 2 4 2 and 7 lost); table port check PASS on RTL and final netlist with its plant
signoff_vsi_channel_13,2026-12-27,c73cd94,vsi_channel,signoff,0.083,0.000,0.032,,0,727037,43858,57.8,release 1.2.3 sign-off run: one uninterrupted make signoff from a fresh clone; SIGNOFF PASS 29 checks; eco odb def and netlist byte for byte those of signoff_vsi_channel_12
signoff_vsi_top_13,2026-12-27,c73cd94,vsi_top,signoff,0.384,0.000,0.080,,0,384517,23856,86.0,release 1.2.3 sign-off run: clock inputs buffered at their pins (port nets 23 and 22 um); SIGNOFF PASS 30 checks; 291 trunk nets none below Metal4; every own check passes including make timing-model (clock-tree figures 10 to 18 ps outside the registers)
release_vsi_channel_9,2026-12-27,c73cd94,vsi_channel,signoff,0.083,0.000,0.032,,0,727037,43858,57.8,signoff run --release on the databases of signoff_vsi_channel_13 after --record; SIGNOFF PASS 30 checks; nothing open
release_vsi_top_8,2026-12-27,c73cd94,vsi_top,signoff,0.384,0.000,0.080,,0,384517,23856,86.0,signoff run --release on the databases of signoff_vsi_top_13 after --record; SIGNOFF PASS 31 checks; nothing open
rules_drc_top_c73cd94,2026-12-27,c73cd94,vsi_top,drc,,,,,0,,,,scripts/reserved_track_drc.py (the script of make rules-drc-top) on a copy of the top GDS of signoff_vsi_top_13: reserved-track DRC PASS; 6656 metal1_pin_Offgrid markers (the count of the earlier runs; where they lie was not read this time), none at a reserved wire
mutants_channel_again,2026-12-27,c73cd94,vsi_channel,mutants,,,,,,,,,signoff run --only mutants on the databases of signoff_vsi_channel_13: PASS; mutant 28 proved equivalent (it was listed as a survivor in signoff_vsi_channel_13 where the proof stopped at its frame limit under load); survivors 8 and 110 as before
apb_reset_1,2026-12-27,7f83636,vsi_top,rtl,,,,,,,,,tests/top/run.sh +test=apb_reset with pclk 20 ns: presetn at the longer of 8 pclk and 5 clk cycles 0 failed cuts at clk 10 40 100 150 200 300 500 ns; at 8 pclk only 53 118 208 330 failed cuts at clk 150 200 300 500 ns (0 at 10 40 100); the script requires the 8-pclk run at 200 ns to fail
