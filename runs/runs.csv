run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
flow-01,373f1b2,sfc_band,place,-8.985,-8243.895,-0.465,,,403891,31024,stand-in netlist; setup repair off
flow-02,373f1b2,retezat_sfc,place,-28.972,-37448.133,-0.381,,,225548,14690,stand-in netlist and partition views; setup repair off
flow-03,8a27ab5,sfc_band,synth,,,,,,1088946,84760,TAPS 4; 41821 cells without the mapping buffers; RTL of dc13426 with working-tree edits
flow-04,8a27ab5,sfc_band,place,-7.132,-12959.409,-0.686,,,743193,50076,TAPS 4; setup repair off
flow-05,8a27ab5,sfc_band,place,-7.447,-11132.476,-0.684,,,719038,49222,TAPS 3; setup repair off; 83856 synthesized
flow-06,8a27ab5,sfc_band,place,-7.248,-16906.405,-0.679,,,766274,50914,TAPS 5; setup repair off; 85658 synthesized
flow-07,7001721,sfc_band,place,-2.887,-5777.159,-0.682,,,747030,50197,TAPS 4; setup repair on; reset tree from repair_design at -2.33 ns
flow-08,8a27ab5,retezat_sfc,synth,,,,,,440182,21168,19770 cells without the mapping buffers
flow-09,7001721,retezat_sfc,place,-33.623,-145348.622,-0.489,,,574152,27503,partition views of flow-04; setup repair off; scan_en timed on reg_clk too
flow-10,5da67a1,sfc_band,place,-1.714,-683.860,-0.695,,,762647,49782,control trees; setup repair on; RTL of c4bf63c with working-tree edits
flow-11,b31656d,sfc_band,synth,,,,,,1033012,82438,clean checkout; 40634 cells without the mapping buffers
flow-11,b31656d,sfc_band,place,-1.971,-469.671,-0.685,,,760872,49671,clean checkout; setup repair on; utilization 54.1%; hold before the clock tree
flow-12,b31656d,retezat_sfc,synth,,,,,,449994,22734,clean checkout; 21225 cells without the mapping buffers
flow-12,b31656d,retezat_sfc,place,-6.057,-4256.255,-0.488,,,622219,29277,partition views of flow-11; scan_en timed in one core cycle in the flow's mode
flow-13,474a6e8,sfc_band,synth,,,,,,1040180,83115,clean checkout; RTL of a30ba20; 40905 cells without the mapping buffers
flow-13,474a6e8,sfc_band,place,-1.600,-267.783,-0.693,,,740651,45999,clean checkout; ties shared; control trees; setup repair on; utilization 52.3%; hold before the clock tree
flow-14,474a6e8,retezat_sfc,synth,,,,,,449994,22734,clean checkout; RTL of a30ba20; 21225 cells without the mapping buffers
flow-14,474a6e8,retezat_sfc,place,-4.654,-457.796,-0.495,,,601969,26667,partition views of flow-13 (estimates); scan_en at five cycles in the flow's mode; setup repair on
flow-15,ae0a149,sfc_band,synth,,,,,,1072921,84040,clean checkout; 41166 cells without the mapping buffers
flow-15,ae0a149,sfc_band,place,-1.566,-21.484,-0.678,,,771060,46791,clean checkout; core sized with growth 1.04; utilization 54.2%; hold before the clock tree
flow-16,ae0a149,retezat_sfc,synth,,,,,,450173,22729,clean checkout; 21195 cells without the mapping buffers
flow-16,ae0a149,retezat_sfc,place,-5.310,-382.838,-0.493,,,604407,26676,partition views of flow-15 (estimates); setup repair on
flow-17,0aeae33,sfc_band,synth,,,,,,1320000,89310,clean worktree; carry-save product pools and pipelined transform and multipliers
flow-17,0aeae33,sfc_band,place,-0.074,-0.169,-0.690,,,828448,48428,clean worktree; setup repair on; utilization 53.4%; hold before the clock tree
flow-17,0aeae33,retezat_sfc,synth,,,,,,512000,22673,clean worktree; limiter evaluation pipelined
flow-17,0aeae33,retezat_sfc,place,-2.433,-229.483,-0.473,,,618494,26545,partition views of flow-17 (estimates); worst paths are band D's clamp and reset controls and test ports across the die
flow-18,ce61dbd,sfc_band,synth,,,,,,1344702,89442,clean worktree; TAPS 3
flow-18,ce61dbd,sfc_band,place,-0.008,-0.008,-0.673,,,816690,48306,clean worktree; TAPS 3; core 2064.00 x 956.34 um; utilization 53.5%; hold before the clock tree
flow-18,ce61dbd,retezat_sfc,synth,,,,,,512451,22673,clean worktree
flow-18,ce61dbd,retezat_sfc,place,-2.883,-251.396,-0.488,,,619122,26541,partition views of flow-18 (estimates); core 2329.44 x 4199.58 um; worst paths band D clamp and reset controls; log unit; core reset tree
flow-19,e8f515b,sfc_band,synth,,,,,,1357660,90542,clean worktree; canceller carry-select blocks of 267985a
flow-19,e8f515b,sfc_band,place,-0.032,-0.032,-0.676,,,816963,48856,clean worktree; TAPS 3; utilization 53.5%; hold before the clock tree
flow-19,e29117e,sfc_band,cts,-0.069,-0.816,0.011,,,885240,51568,sg13g2_buf_8 tree under a sg13g2_buf_16 root; slow-corner skew 0.654 ns and mean register latency 2.517 ns; 635 hold buffers; placement parasitics
flow-19,e29117e,sfc_band,grt,-0.252,-2.642,-0.024,0,,885523,51620,global-route parasitics; Metal2 55% and Metal3 46% used; 52 antenna diodes; fill placed
flow-19,e29117e,sfc_band,route,,,,0,0,885551,51625,detailed routing 34 minutes on 8 threads with pin access; one antenna round 7 more; slacks judged at final
flow-19,e29117e,sfc_band,final,0.356,0.000,-0.005,0,0,885551,51625,extracted with the platform's nominal rules at both corners; three fast-corner hold misses of 5 ps; utilization 57.0%
flow-20,88346a2,retezat_sfc,place,-2.883,-250.913,-0.488,,,619126,26541,partition views of flow-19 (estimates); sequencer region ignored by the global placer (no group); figures equal flow-18
flow-21,e2273de,retezat_sfc,place,-2.245,-39.843,-0.476,,,658464,28270,sequencer moved beside band D; wires capped at 500 um (core reset now +1.30 ns); log unit split; worst the integrator spread up the east column (-2.25) and band D chain ends (-1.57)
flow-22,3fa702c,retezat_sfc,place,-2.307,-12.293,-0.486,,,650631,28041,south strip 400 um (core 2329 x 4350 um); chains at a tenth of the period in the functional modes; worst the power integrator drawn up the east column by the column hub (-2.31)
flow-23,897c87e,retezat_sfc,place,-0.943,-10.085,-0.502,,,649989,28061,sequencer and column hub anchored before global placement; worst the carrier sums' 46-bit accumulator add (-0.94) and the core reset to band D's sequencer (-0.61)
flow-24,1cf7b6d,retezat_sfc,place,-1.435,-17.016,-0.490,,,652556,28234,carry-select carrier sums; worst band D status across the die to the read multiplexer (-1.43); the integrator's 32-stage leading-one chain (-0.92); core reset to the sequencer (-0.60)
flow-25,8dea748,retezat_sfc,place,-1.605,-11.982,-0.490,,,650996,28175,status relay and leading one by halving; worst the core reset tree crossing over the partitions from the west edge (-1.60) and band D status across the die (-0.61)
flow-26,d6a18bd,retezat_sfc,place,-1.026,-7.041,-0.495,,,652043,28270,core reset synchronizer anchored mid south; synthesis merged band D's new synchronizer into the core's (anchored north); worst that reset to the south clock gates (-1.03) and the integrator update's shift and three-term add (-0.87)
flow-27,b846373,retezat_sfc,place,-0.148,-0.937,-0.487,,,649898,28200,partition views of flow-19 (estimates); core 2329 x 4347 um; anchors for band D's sequencer and status; the column hub and the core reset synchronizer; carry-select carrier sums and integrator update; target -0.36 met
flow-28,4575ab4,retezat_sfc,place,-0.148,-1.592,-0.625,,,,,routed partition views (e29117e); same placement flow as flow-27
flow-28,4575ab4,retezat_sfc,cts,-8.485,-1803.663,-0.342,,,863388,38706,tree with a sg13g2_buf_8 every 100 um over 4.3 mm: latency 9.96 ns slow and 3614 hold buffers; global route then stopped on a diode at a protected band D net (ODB-0373)
flow-29,9de6419,retezat_sfc,cts,-6.407,-950.536,-0.910,,,828040,35604,sg13g2_buf_16 every 400 um; balanced to the partitions' insertion delay: 41 delay buffers on the register tree and 3.3 ns of skew (latency 6.5 to 9.7 ns slow)
flow-30,bcb5d56,retezat_sfc,cts,,,,,,,,no insertion delay and level balancing; sg13g2_buf_16 every 250 um: latency 2.9 to 6.4 ns slow (skew 3.45 ns); hold repair stopped on a protected band D net (ODB-0372)
flow-31,bcb5d56,retezat_sfc,cts,-2.827,-274.818,0.005,,,798920,35079,trees built bottom up by location (working-tree edits of flow/retezat_sfc/clock_tree.tcl); latency 1.6 to 7.4 ns slow before repair; after repair functional paths -1.18 and scan_en to the register port -2.83 (flow mode only)
flow-32,7575865,retezat_sfc,grt,,,,6710,,,,bottom-up clock tree of flow-31 (5_cts.odb kept); 596 diodes beside the partitions' pins; global route overflowed by 6710 edges after 50 rounds with adjustments of 0.65 on Metal2 and 0.5 on Metal3
flow-33,fdaa9e6,retezat_sfc,grt,,,,7,,,,adjustments 0.3 on Metal2 and 0.25 on Metal3: overflow down to 7 edges (Metal2 1 and Metal4 6) in the east column at y 994 to 1008 um after 50 rounds
flow-34,3080a63,retezat_sfc,grt,,,,7,,,,adjustments 0.3/0.25 with up to 20 congested edges allowed: initial route left 7; antenna repair found 150 violations and inserted 166 jumpers and 14 diodes; its incremental reroutes ran 70 minutes and stopped on GRT-0232 (congestion too high)
flow-35,6270cae,sfc_band,eco,0.352,,0.060,,0,888049,51792,ECO stage on the routed partition of flow-19 (commit of a side branch; the stage was not kept on main): rows beside memories shortened 0.96 um with rail ends cut; 16 slew buffers and 143 hold buffers; after the final stage setup fell to -1.233 ns (fanout buffers on u_canceller.update_select without parasitics)
flow-36,a6d752b,retezat_sfc,grt,-2.546,-303.787,-0.857,7,,802164,35675,clock tree of flow-31 (5_cts.odb kept; make -o for the stages before); antenna repair left to detailed routing; 7 congested edges in the east column as in flow-33; worst scan_en to the register port (flow mode only) then sum_q to the log unit -2.08
flow-38,05dcad6,retezat_sfc,cts,-2.362,-199.343,0.003,,,742523,31608,trunks from a buffer at the port and spines along the columns and the strip with a sg13g2_buf_16 every 600 um; early branches padded to the latest register with partition pins counted at their 2.08 ns insertion delay: latency 3.52 (early) to 4.63 ns slow before repair; after repair functional paths -0.72 (sum_q to the log unit) and scan_en to the register port -2.36 (flow mode only); 828 hold buffers
flow-39,34a0414,retezat_sfc,cts,-2.452,-212.388,-0.016,,,747126,32074,flow-38 with single early registers padded and clock gates driving at most three registers themselves: clk registers 4.37 to 4.60 ns slow before repair and partition pins plus insertion 4.45 to 4.56; after repair functional -0.73 ns (TNS -13.05) and scan_en to the register port -2.45 (flow mode only); 881 hold buffers
flow-40,d089f58,retezat_sfc,cts,-2.496,-224.069,-0.057,,,767718,32574,flow-39 with long pads as meanders of sg13g2_buf_16 every 600 um: fast-corner spread 0.84 to 0.48 ns at the estimate but slow 4.31 to 4.66 ns; 1231 hold buffers and functional -1.00 ns (TNS -20.99); not kept
flow-41,40610ea,retezat_sfc,cts,-2.545,-218.364,0.017,,,750730,32196,flow-39 with each side's tiles fed by a tree that halves the side with equal wires in place of a spine: clk registers 4.44 to 4.74 ns slow and 1.94 to 2.89 fast before repair and partition pins plus insertion 4.55 to 4.65; after repair functional -0.68 ns (TNS -11.33) and scan_en to the register port -2.55 (flow mode only); 1035 hold buffers; kept
flow-42,5097858,retezat_sfc,place,-0.364,-3.380,-0.623,,,650969,28221,east column 200 um (core 2379 x 4347 um); chains end on reset flops; 122 rebuffer chain buffers removed after repair and setup repaired again without buffering; worst the integrator update from leak_q and band D's sequencer count (-0.36 each)
flow-42,5097858,retezat_sfc,cts,-2.465,-213.090,-0.122,,,749002,31841,balanced tree of flow-41 on the flow-42 placement; latency 4.14 ns slow mean; 295 rebuffer chain buffers removed; functional worst the integrator update leak_q to u3_power (-0.90) with south launch and east capture; scan_en to the register port -2.47 (flow mode only)
flow-42,aebe835,retezat_sfc,grt,-2.328,-323.019,-0.346,0,,752225,32433,592 diodes beside the partitions' pins; no overflowing edge after 6 extra iterations (the summary's 7 came from a stale report of flow-36 copied into the build; the stage now deletes it); antenna repair left to detailed routing
flow-37,77ec7cf,sfc_band,eco,0.172,0.000,0.051,,0,887461,51745,ECO on flow-19's 5_route.odb timed on sign-off's own extraction (signoff --only parasitics); rows cut 0.96 um short of the memories with 208 rail ends; 15 sg13g2_buf_4 at the drivers of nets over 2.13 ns slew and 103 hold buffers at a 0.05 ns margin; no fanout repair; 236 nets routed again; one antenna round (2 diodes); slacks on sign-off's extraction with placement estimates on changed nets
flow-37,77ec7cf,sfc_band,final,0.356,0.000,0.043,,0,887461,51745,nominal extraction; sign-off of this build: setup +0.156 ns and hold +0.044 ns; no slew miss; 0 DRC markers (the 68 M1.b gone); routing lvs antenna placement power and ir pass; 58.84 mW
flow-42,aebe835,retezat_sfc,route,-1.931,-153.303,-0.664,0,0,753504,32668,detailed routing 50 minutes on 8 threads to no marker; four antenna rounds (205 then 25 then 4 then 1 diodes) to none; global-route parasitics; scan_en paths included
flow-42,4732546,retezat_sfc,eco,-1.669,-227.801,0.050,,0,757619,32955,on sign-off's extraction after 1140 clock pad nets were renamed by a one-off script (they shared their buffers' names and had no parasitics); 232 hold buffers and 3 slew buffers; rows beside the partitions cut back 1 um at 2095 ends; one antenna round
flow-42,4732546,retezat_sfc,final,-1.540,-175.864,-0.005,,0,757619,32955,flow's nominal extraction; functional and scan paths together; GDS with the partition of flow-37
flow-43,7332bf4,retezat_sfc,place,-1.134,-8.222,-0.611,,,665232,28954,limiter rise rule and log unit prefix in the RTL; scan_out gated with scan_en; rebuffer chains removed (145); -0.178 before legalization which moved cells up to 1041 um; worst band D sequencer run to the configuration sender
flow-43,7d4f10a,retezat_sfc,cts,-1.054,-8.638,0.007,,,761204,32677,rebuffer chains kept at the tree (removing 195 took the sequencer paths from -0.57 to -2.15 in a first attempt); 803 hold buffers; floorplan to placement kept by make -o
flow-43,7d4f10a,retezat_sfc,grt,-1.835,-100.059,-0.355,0,,764427,33269,no overflow; worst integrator u3_power into the carrier sums
flow-43,7d4f10a,retezat_sfc,route,-1.703,-49.226,-0.879,0,0,765570,33479,detailed routing about 65 minutes on 8 threads to no marker; four antenna rounds (147 then 5 then 4 then 2 nets) to none
flow-43,7d4f10a,retezat_sfc,eco,-1.270,-21.221,0.050,,0,773076,34085,on sign-off's extraction of the route (-2.006 there); setup repair by sizing and buffering (383 buffers and 308 resized) with scan_en paths cut; 3 capacitance buffers at the 64x64 memory; 141 hold buffers; 1785 cells changed and 2797 nets routed again to no marker; two antenna rounds
flow-43,7d4f10a,retezat_sfc,final,-2.657,-123.836,-0.418,,0,773076,34085,flow's nominal extraction after the ECO's reroute; worst integrator leak_q into u3_power; GDS with the partition of flow-37
flow-44,7eb1be6,sfc_band,place,0.022,0.000,-0.691,,,817848,48960,clock gates of async-reset registers open during reset (2b9504e); the top gets 30% of the period on rst_n; first attempt at 60% read -1.59 ns into 30 clock gate enables at the tree and was stopped
flow-44,7eb1be6,sfc_band,cts,0.032,0.000,0.017,,,885407,51644,mean register latency 2.541 ns slow
flow-44,7eb1be6,sfc_band,grt,-0.365,-1.893,-0.081,0,,885739,51705,global route 22 s
flow-44,7eb1be6,sfc_band,route,0.047,0.000,-0.220,0,0,885788,51714,58 minutes on 8 threads; two antenna rounds
flow-44,851ce88,sfc_band,eco,0.161,0.000,0.050,,0,887722,51833,on sign-off's extraction of the route; 3 capacitance buffers at the weight memory's outputs (80.79 fF at the first sign-off) and 2 slew buffers; 119 cells changed and 238 nets routed again; stamps up to routing written again by hand for the ECO setting
flow-44,851ce88,sfc_band,final,0.199,0.000,0.048,,0,887722,51833,flow's nominal extraction
flow-45,aacb98a,retezat_sfc,place,-0.334,-2.418,-0.674,,,666396,28988,run flag registered in the configuration sender; leak decode registered; renormalization shift; worst u3_power[57] into word_q[2] behind a nand3_1 on 80 fF
flow-45,aacb98a,retezat_sfc,cts,-0.576,-3.520,-0.003,,,768099,32803,138 rebuffer cells removed at the tree and long wires buffered again; mean clk latency 4.141 ns slow
flow-45,aacb98a,retezat_sfc,grt,-0.966,-74.031,-0.396,0,,771321,33395,no overflow with two-cut via stacks under the 6 um TopMetal1 straps (42 edges with strap-wide stacks in the first attempt)
flow-45,aacb98a,retezat_sfc,route,-0.919,-28.642,-0.885,0,0,772481,33608,detailed routing about 2 hours on 8 threads with two antenna rounds (137 then 8 nets) to no marker; sign-off's extraction of this database: setup -1.999 ns and hold -0.364 ns; port skew and clock slew pass; VDD drop 0.62%
flow-45,1207e2b,retezat_sfc,eco,,,,,,,,stopped: rows cut beside the partitions too (2095 rows and 1143 cells moved); 1994 cells changed and 3177 nets to route again; rerun in scratch: 594 markers after ten iterations in one 200 um window of the east column; stopped
flow-45,b6cf89c,retezat_sfc,eco,-0.479,-15.585,0.050,,0,781662,34245,scratch run copied into the build: rows cut only beside the 64x64 memory (35 rows and no cell moved); 859 cells changed and 1454 nets routed again to no marker after 21 iterations (about two hours on 7 threads); one antenna round (5 nets); slacks in the ECO's view on sign-off's extraction of the route
flow-45,b6cf89c,retezat_sfc,final,-2.553,-57.267,-0.004,,0,781662,34245,flow's own extraction; sign-off: setup -2.922 ns through two rebuffer chains of the ECO's repair (17 and 25 buf_1) and hold met at every corner; electrical and gatesim pass
flow-45,f17f1b5,retezat_sfc,eco,-0.189,-1.527,0.050,,0,779942,34032,second ECO from the same route: setup repaired by sizing only after 138 buffers at slow drivers of failing paths (eco_setup_slew 0.5 ns); 550 cells changed and 1092 nets routed again to no marker after 8 iterations; one antenna round (9 nets) to none; 55 minutes on 8 threads; slacks in the ECO's view on sign-off's extraction of the route
flow-45,f17f1b5,retezat_sfc,final,-0.231,-2.421,0.035,,0,779942,34032,flow's own extraction; sign-off: setup -0.461 ns on 62 endpoints (leak_q into u3_power); hold; electrical; drc; lvs; gatesim pass
flow-45-eco-trial-0.4,f17f1b5,retezat_sfc,eco-repair,-0.183,,0.050,,,,34090,repairs of the ECO alone on flow-45's route (not placed or routed; not kept); eco_setup_slew 0.4 ns: 211 driver buffers then sizing; ECO's view on sign-off's extraction of the route
flow-45-eco-trial-0.5,f17f1b5,retezat_sfc,eco-repair,-0.189,,0.050,,,,34017,as above with eco_setup_slew 0.5 ns: 138 driver buffers then sizing; chosen for the top's settings (gate cloning allowed: same result)
flow-45-eco-trial-0.8,f17f1b5,retezat_sfc,eco-repair,-0.497,,0.050,,,,33923,as above with eco_setup_slew 0.8 ns: 44 driver buffers then sizing
trial-select-copies,7418ece,retezat_sfc,place,-0.064,-0.742,-0.676,,,676842,29985,branch integrator-select-copies (not merged): the integrator's shift selects copied for each 12-bit block; trial top build in a build folder of its own on the partition of flow-44 (flow-45: -0.334)
trial-select-copies,7418ece,retezat_sfc,cts,-0.227,-1.334,-0.025,,,779510,33921,worst g_select[1].sample_shift_copy[0] into u3_power[43] (flow-45: -0.576)
trial-select-copies,7418ece,retezat_sfc,grt,-0.843,-107.525,-0.272,0,,782732,34513,worst token3_valid into u2_power[28] (the memory word's expansion); many integrator paths near -0.7 ns (flow-45: -0.966 and -74.0 in all); not routed
flow-45-eco-round2-trial,3bd17e7,retezat_sfc,eco-repair,-0.298,,0.050,,,,34044,repairs of a second ECO round alone on flow-45's final ECO database (not placed or routed; not kept) on sign-off's extraction of that database (-0.461 ns before): 57 cells sized; worst then u3_power[49] into word_q[10] (renormalization) through one-size cells o21ai_1 and a22oi_1 at 0.46 to 0.48 ns of slew
flow-45-eco-round2-trial-0.4,3bd17e7,retezat_sfc,eco-repair,-0.231,,0.050,,,,34077,as flow-45-eco-round2-trial with eco_setup_slew 0.4 ns: 33 driver buffers then sizing; worst then sample_shift_q[0] into u3_power[49]
trial-7640c13,7640c13,retezat_sfc,place,-0.10,,,,,,,integrator select copies with both halves of the memory word expanded before the choice and the sample scaled a stage ahead; trial top build on the partition of flow-44 (figure from the worst-path list to two decimals; summary overwritten by the next trial)
trial-7640c13,7640c13,retezat_sfc,cts,-0.314,,,,,,,worst u2_carrier[1] into u_sums.previous[14]
trial-7640c13,7640c13,retezat_sfc,grt,-0.747,-99.463,-0.163,0,,783643,34103,worst g_select[0].leak_copy[0] into u3_power[47]: 1.8 ns in the ripple chain of a 12-bit carry-select block
trial-4b6260e,4b6260e,retezat_sfc,place,-0.221,-0.488,-0.675,,,,,as trial-7640c13 with the update's sum in a parallel prefix adder; worst u3_power[55] into word_q[18] (renormalization)
trial-4b6260e,4b6260e,retezat_sfc,cts,-0.883,-9.975,0.008,,,,,worst u3_power[57] into word_q[14]
trial-4b6260e,4b6260e,retezat_sfc,grt,-1.153,-80.405,-0.403,0,,,,worst u3_power[57] into word_q (renormalization); then u_limiter e5_gain into e6_rise and u_reg_file.leak into the sample shift a stage ahead (-0.64); the update's paths off the worst list
trial-bfe936c,bfe936c,retezat_sfc,place,-0.055,-0.297,-0.672,,,676568,30223,as trial-4b6260e with the renormalization shifted in stages from the largest and the sample shift back at the update with its select copies (the merged integrator); worst u_estimator.send_sub[0] into gain_val[7]
trial-bfe936c,bfe936c,retezat_sfc,cts,-0.290,-0.290,-0.002,,,779483,34113,
trial-bfe936c,bfe936c,retezat_sfc,grt,-0.794,-97.301,-0.463,0,,782705,34705,worst u_limiter.u_linear.octave_q into g_carrier linear (-0.79); u3_power into u_sums.sum_q (-0.78); u_config_sender setting_mark into cfg_data (-0.74); u2_carrier into u_sums.previous (-0.62); integrator update and renormalization off the worst list; not routed
flow-46,694dc86,sfc_band,grt,-0.579,-22.182,-0.034,0,,,51639,partition with its reset stage from an empty build folder (make signoff; ECO script of 3bd17e7); worst u_canceller.spectrum_old[16] into error_re[11] (flow-44: -0.365)
flow-46,694dc86,sfc_band,route,-0.885,,-0.070,,0,,51647,"sign-off's extraction of the route in the ECO's view (flow's own: -0.362 ns); the ECO then had no setup repair for the partition, so the build was stopped in its ECO and started again from the floorplan as flow-47 with setup repair in two ECO rounds"
flow-47,62d870f,sfc_band,grt,-0.579,-22.182,-0.034,0,,,51639,"as flow-46 from the floorplan on with setup repair in two ECO rounds (stages to routing on 7 threads, the same figures as flow-46); its first ECO round stopped on the slow-driver search twice (fixed in ddd74ac and 9076f76) and was started again on 12 threads; not finished"
trial-early-views-a,7b10467,retezat_sfc,place,-0.686,-6.486,-0.775,,,678163,30222,"top on partition views written from flow-48's global-routed partition with estimated parasitics (scratch views, not kept; the final partition's LEF came out byte for byte the same); worst u2_carrier into u_sums.previous"
trial-early-views-a,7b10467,retezat_sfc,cts,-0.837,-8.455,0.012,,,780263,34043,
trial-early-views-a,7b10467,retezat_sfc,grt,-1.766,-99.452,-0.969,0,,783491,34636,worst u2_carrier[1] into u_sums.previous[11] with its capture clock 1.55 ns ahead of the launch: the east trunk (2.2 mm unbuffered in a channel) read 1.2 ns at the placement estimate that balanced the tree and 0.4 ns at global route; registers' arrivals 2.0 to 4.7 ns
trial-early-views-b,7b10467,retezat_sfc,cts,-0.359,-3.261,-0.521,,,,34331,as trial-early-views-a with the tree balanced at the global route's estimate (not kept): the balancing rounds overshot (latest 4.83 ns against a target of 3.91) as each global route laid the east trunk on other layers
trial-early-views-b,7b10467,retezat_sfc,grt,-0.655,-73.871,-0.222,0,,789685,34923,registers' arrivals at global route 3.7 to 4.8 ns in two groups; east trunk 1.0 ns
trial-early-views-c,3a0341d,retezat_sfc,cts,-0.673,-5.909,0.010,,,769881,33291,as trial-early-views-a with the clock nets on Metal4 and above and estimated at Metal4's RC (commit 3a0341d)
trial-early-views-c,3a0341d,retezat_sfc,grt,-0.660,-75.071,-0.141,0,,773119,33886,"registers' arrivals at global route 3.3 to 3.7 ns; worst u_limiter.u_linear.octave_q into g_carrier linear (181 endpoints), then e5_gain into e6_rise (-0.631), g_select into u3_power (-0.620), u2_carrier into u_sums.previous (-0.615); no repair at this stage (route_repair 0)"
flow-48,7b10467,sfc_band,place,-0.030,-0.048,-0.683,,,819468,48823,"partition from an empty build folder on 12 threads (make band-final band-views); same figures to global route as flow-46 and flow-47 on 7 threads"
flow-48,7b10467,sfc_band,cts,-0.003,-0.003,0.016,,,888577,51578,
flow-48,7b10467,sfc_band,grt,-0.579,-22.182,-0.034,0,,888909,51639,
flow-48,7b10467,sfc_band,route,-0.362,-8.948,-0.498,,0,888953,51647,flow's own extraction; sign-off's extraction of this database read -0.885 ns (first ECO round's view)
flow-48,7b10467,sfc_band,eco-1,0.051,0.000,0.050,,0,890172,51724,"first ECO round on sign-off's extraction of the route: 10 slew and load buffers, 2 driver buffers, sizing to +0.051 ns; 78 cells changed, 156 nets routed again"
flow-48,7b10467,sfc_band,eco,0.051,0.000,0.051,,0,890254,51729,second ECO round on sign-off's extraction of the first round's database (+0.051 ns there): 5 cells and 10 nets
flow-48,7b10467,sfc_band,signoff,0.051,,0.047,,0,890254,51726,"SIGNOFF PASS (29 checks; runs/signoff_sfc_band_flow48.txt): setup +0.051 ns slow, hold +0.047 ns fast, IR 0.10%, 59.7 mW, coverage 97.9% / 95.0%, mutants 96.7% / 90.0%"
flow-49,3a0341d,retezat_sfc,place,-0.686,-6.486,-0.664,,,678163,30222,"top on the partition of flow-48 from an empty build folder on 8 threads (make top-final), clock nets on Metal4 and above"
flow-49,3a0341d,retezat_sfc,cts,-0.661,-5.724,0.025,,,770271,33365,registers' arrivals 3.17 to 3.40 ns at the placement estimate; partition pins 3.25 to 3.29 ns with their insertion delay
flow-49,3a0341d,retezat_sfc,grt,-0.641,-65.866,-0.173,0,,773510,33960,"no repair at this stage; worst u2_carrier into u_sums.previous (-0.641, 14 endpoints), octave_q into g_carrier linear (-0.613, 171), g_select into u3_power (-0.554, 31), u3_power into word_q (-0.526, 18)"
flow-49,3a0341d,retezat_sfc,route,-0.595,-17.399,-0.571,,0,774560,34153,"flow's own extraction, three antenna rounds, 35 minutes; sign-off's extraction of this database read -1.346 ns and hold -0.045 ns (first ECO round's view)"
flow-49,3a0341d,retezat_sfc,eco-1,0.062,0.000,0.052,,0,780606,34554,"first ECO round: 292 driver buffers (-0.362 ns), then sizing to +0.062 ns; 423 cells changed, 848 nets routed again"
flow-49,3a0341d,retezat_sfc,eco,0.051,0.000,0.050,,0,780742,34560,second ECO round on sign-off's extraction of the first round's database (-0.094 ns there): 17 cells and 33 nets
flow-49,f2dba67,retezat_sfc,signoff,0.046,,0.050,,28,780742,34555,"SIGNOFF FAIL on drc alone (runs/signoff_top_flow49.txt): 28 TM1.b markers of the grid between band C and band D (repaired in commit 86d82ef); 29 checks pass with slack at every mode and corner, lvs, levels, IR (VDD 0.61%), gatesim 24 of 24, 285.3 mW, clocks (skew 0.48 ns, port skew 0.23 ns)"
flow-50,27b474d,sfc_band,signoff,0.051,,0.047,,0,890254,51726,"make signoff NUM_CORES=8 from an empty build folder: the partition's final netlist equals flow-48's and its sign-off figures too, SIGNOFF PASS; the top was stopped at detailed routing to free the cores for flow-51"
flow-51,86d82ef,retezat_sfc,place,-0.686,-6.486,-0.664,,,678163,30222,"as flow-49 with the grid repaired (110 TopMetal1 pieces and vias out of the channels), from the power grid on, 10 threads (make top-final NUM_CORES=10); stages to detailed routing with flow-49's figures"
flow-51,86d82ef,retezat_sfc,grt,-0.641,-65.866,-0.173,0,,773510,33960,
flow-51,86d82ef,retezat_sfc,route,-0.595,-17.399,-0.571,,0,774560,34153,sign-off's extraction -1.346 ns as flow-49
flow-51,86d82ef,retezat_sfc,eco-1,0.062,0.000,0.052,,0,780600,34553,
flow-51,86d82ef,retezat_sfc,eco,0.051,0.000,0.050,,0,780729,34559,second round on sign-off's extraction of the first round's database (-0.094 ns there)
flow-51,86d82ef,retezat_sfc,signoff,0.047,,0.050,,0,780729,34554,"SIGNOFF PASS (30 checks; runs/signoff_top_flow51.txt): drc clean, setup +0.047 ns slow, hold +0.050 ns, IR VDD 0.61%, 285.3 mW, gatesim 24 of 24, clocks (skew 0.48 ns, port skew 0.23 ns), levels on flow-48's PASS"
trial-port-diodes,8891174,sfc_band,eco,0.082,0.000,0.051,,0,890462,51787,"flow-48's placement and tree with a diode beside each of the 83 non-clock inputs (grt.tcl, then uncommitted), 5 threads; global route -0.512 ns against flow-48's -0.579; same final DEF as flow-52"
trial-port-diodes,8891174,retezat_sfc,eco,0.051,0.000,0.050,,0,781261,34688,"top on the trial partition, 5 threads, 180 port diodes; same final netlist and DEF as flow-52; the stricter antenna deck at 5 threads marked no gate on its GDS"
flow-52,8891174,sfc_band,place,-0.030,-0.048,-0.683,,,819468,48823,"make -k signoff NUM_CORES=10 SIGNOFF_FLAGS=--record from an empty build folder, 23:40 to 02:26 (165 min); placement and tree as flow-48"
flow-52,8891174,sfc_band,cts,-0.003,-0.003,0.016,,,888577,51578,
flow-52,8891174,sfc_band,grt,-0.512,-19.937,-0.036,0,,889317,51714,83 diodes beside the input ports
flow-52,8891174,sfc_band,route,-0.512,-19.937,-0.036,,0,889317,51714,global-route parasitics; no antenna net
flow-52,8891174,sfc_band,eco-1,0.100,0.000,0.050,,0,890446,51786,first ECO round on sign-off's extraction of the route
flow-52,8891174,sfc_band,eco,0.082,0.000,0.051,,0,890462,51787,second ECO round: 1 cell changed
flow-52,8891174,sfc_band,signoff,0.083,,0.046,,0,890462,51787,"SIGNOFF PASS (28 checks; runs/signoff_sfc_band_flow52.txt): setup +0.083 ns slow, hold +0.046 ns, IR 0.10%, 59.8 mW, coverage 97.9/95.0, mutants 96.7%/90.0%; stricter antenna deck: no gate marked"
flow-52,8891174,retezat_sfc,place,-0.686,-6.486,-0.616,,,678165,30222,top on flow-52's partition
flow-52,8891174,retezat_sfc,cts,-0.656,-5.704,0.010,,,769948,33322,
flow-52,8891174,retezat_sfc,grt,-0.840,-78.871,-0.194,0,,774166,34097,"180 diodes beside the input ports, 595 beside the partitions' pins; u2_carrier into u_sums.previous as before"
flow-52,8891174,retezat_sfc,route,-0.698,-24.650,-0.642,,0,775250,34296,3 antenna rounds
flow-52,8891174,retezat_sfc,eco-1,0.053,0.000,0.052,,0,781204,34687,
flow-52,8891174,retezat_sfc,eco,0.051,0.000,0.050,,0,781261,34688,
flow-52,8891174,retezat_sfc,signoff,0.016,,0.050,,0,781261,34683,"SIGNOFF PASS (30 checks; runs/signoff_top_flow52.txt): setup +0.016 ns slow, hold +0.050 ns, drc clean, IR VDD 0.61%, 285.5 mW, clocks (skew 0.41 ns, port skew 0.21 ns, slew 100 ps); flat timing func slow -0.016 ns (runs/flat_timing_flow52.txt); stricter antenna deck at 14 threads: 2 gates at 200.4 and 200.1, within 220"
trial-select-a,548517f,retezat_sfc,place,-0.040,-0.205,,,,,,"registered one-hot read select, decoded in the integrator; flow-52 partition views, top from synthesis or floorplan at 4 threads (runs/timing_top_closure.rst)"
trial-select-a,548517f,retezat_sfc,grt,-0.748,-82.707,,0,,766217,33142,
trial-select-b,548517f,retezat_sfc,place,-0.076,-0.219,,,,,,"carrier map read at token2_addr; flow-52 partition views, top from synthesis or floorplan at 4 threads (runs/timing_top_closure.rst)"
trial-select-b,548517f,retezat_sfc,grt,-1.106,-95.653,,0,,766640,33077,
trial-select-c,548517f,retezat_sfc,place,0.132,0.000,,,,,,"setup margin 0.4 ns at placement; flow-52 partition views, top from synthesis or floorplan at 4 threads (runs/timing_top_closure.rst)"
trial-select-c,548517f,retezat_sfc,grt,-0.463,-55.638,,0,,767326,33109,
trial-select-d,548517f,retezat_sfc,place,0.140,0.000,,,,,,"select register in the carrier sums; AND-OR between the expanded halves; flow-52 partition views, top from synthesis or floorplan at 4 threads (runs/timing_top_closure.rst)"
trial-select-d,548517f,retezat_sfc,grt,-0.591,-42.543,,0,,762026,33330,
trial-select-e,548517f,retezat_sfc,place,0.336,0.000,,,,,,"linear gain's table ahead of its register; setup margin 0.7 ns; flow-52 partition views, top from synthesis or floorplan at 4 threads (runs/timing_top_closure.rst)"
trial-select-e,548517f,retezat_sfc,grt,-0.727,-4.180,,0,,763901,33213,
trial-select-f,548517f,retezat_sfc,place,0.382,0.000,,,,,,"completion flag on the count before the step; flow-52 partition views, top from synthesis or floorplan at 4 threads (runs/timing_top_closure.rst)"
trial-select-f,548517f,retezat_sfc,grt,-1.116,-26.297,,0,,768984,33538,
trial-select-g,548517f,retezat_sfc,place,-0.196,-0.858,,,,,,"as f with wires capped at 300 um (not kept); flow-52 partition views, top from synthesis or floorplan at 4 threads (runs/timing_top_closure.rst)"
trial-select-g,548517f,retezat_sfc,grt,-0.389,-11.378,,0,,800250,36553,
trial-select-h,548517f,retezat_sfc,place,0.398,0.000,,,,,,"as f with the carrier map through one-hot selects; flow-52 partition views, top from synthesis or floorplan at 4 threads (runs/timing_top_closure.rst)"
trial-select-h,548517f,retezat_sfc,grt,-0.384,-1.926,,0,,768123,33417,
trial-select-i,548517f,retezat_sfc,place,0.455,0.000,,,,,,"setup margin 1.0 ns; RTL 9234267 and settings 2fb144f; flow-52 partition views, top from synthesis or floorplan at 4 threads (runs/timing_top_closure.rst)"
trial-select-i,548517f,retezat_sfc,grt,0.005,0.000,,0,,770416,33478,
trial-select-j,548517f,retezat_sfc,place,0.452,0.000,,,,,,"as i with setup margin 1.2 ns (not kept); flow-52 partition views, top from synthesis or floorplan at 4 threads (runs/timing_top_closure.rst)"
trial-select-j,548517f,retezat_sfc,grt,-0.207,-0.207,,0,,771969,33477,
flow-53,993ebcc,sfc_band,place,-0.015,-0.038,-0.692,,,819610,48845,"scan chains in strips from the ports' edge, chain heads 18 to 152 um from scan_in"
flow-53,993ebcc,sfc_band,cts,0.039,0.000,0.013,,,887652,51549,
flow-53,993ebcc,sfc_band,grt,-0.614,-18.640,-0.015,0,,888283,51665,
flow-53,993ebcc,sfc_band,route,-0.485,-10.238,-0.128,,0,888343,51676,1 antenna rounds
flow-53,993ebcc,sfc_band,eco-1,0.059,0.000,0.050,,0,890172,51790,"116 cells changed, 234 nets rerouted"
flow-53,993ebcc,sfc_band,eco,0.067,0.000,0.050,,0,890252,51795,"5 cells changed, 10 nets rerouted"
flow-53,993ebcc,retezat_sfc,place,-0.384,-2.059,-0.727,,,681021,29791,"setup margin 1.0 ns at placement; worst path u_bandd_sequencer.run into band D scan_in[5]"
flow-53,993ebcc,retezat_sfc,cts,-0.638,-3.726,0.020,,,768480,32641,
flow-53,993ebcc,retezat_sfc,grt,-0.186,-0.878,-0.182,0,,772699,33416,
flow-53,993ebcc,retezat_sfc,route,0.189,0.000,-0.588,,0,773891,33635,5 antenna rounds
flow-53,993ebcc,retezat_sfc,eco-1,0.107,0.000,0.050,,0,780700,34064,"425 cells changed, 836 nets rerouted"
flow-53,993ebcc,retezat_sfc,eco,0.089,0.000,0.050,,0,781036,34086,"20 cells changed, 37 nets rerouted"
flow-53,993ebcc,sfc_band,signoff,0.067,,0.049,,0,,51792,"SIGNOFF PASS (29 checks; runs/signoff_sfc_band_flow53.txt): setup +0.067 ns slow, hold +0.049 ns, IR 0.08% (1.00 mV), 61.7 mW over the workload's noise window"
flow-53,993ebcc,retezat_sfc,signoff,0.089,,0.025,,2,,34081,"SIGNOFF FAIL on drc alone (29 of 30 checks pass; runs/signoff_top_flow53.txt): TM2.bR 2 markers; setup +0.089 ns slow, hold +0.025 ns fast, IR VDD 0.67%, 294.2 mW over the noise window; stricter antenna deck 16 gate polygons at 200.2 to 201.6, within 220"
trial-53,665197d,retezat_sfc,place,-0.422,,,,,,,"new partition views and stitch, flow-52's estimator RTL; stopped during detailed routing for flow-53"
trial-53,665197d,retezat_sfc,grt,-1.278,-60.597,,0,,,,"worst path u3_power[57] into word_q; the partition of this trial equals flow-53's"
trial-54,250c9eb,retezat_sfc,place,-0.375,-2.229,-0.727,,,,,"flow-53's build folder with the top rebuilt from its floorplan, signals up to TopMetal1; worst path u_bandd_sequencer.run into u_band_d/scan_in[5]"
trial-54,250c9eb,retezat_sfc,grt,-0.241,-1.370,-0.159,0,,,,"signals up to TopMetal1"
trial-54,250c9eb,retezat_sfc,route,0.141,0.000,-0.591,,0,,,"before the ECO; ECO rounds changed 378 and 3 cells"
trial-54,7e237e2,retezat_sfc,signoff,0.070,,0.013,,0,,,"SIGNOFF PASS (30 checks; lock not applicable outside the project tree): drc clean with no signal on TopMetal2; IR VDD 0.67%, 294.2 mW"
flow-54,7e237e2,sfc_band,place,-0.015,-0.038,-0.692,,,,48845,"first release attempt from an empty build folder; the partition's views equal flow-53's byte for byte"
flow-54,7e237e2,sfc_band,grt,-0.614,-18.640,-0.015,0,,,,
flow-54,7e237e2,sfc_band,route,-0.485,-10.238,-0.128,,0,,,"before the ECO; ECO rounds changed 116 and 5 cells"
flow-54,7e237e2,sfc_band,signoff,0.067,,0.049,,0,,51792,"SIGNOFF PASS (29 checks), and SIGNOFF PASS under signoff run --release (30 checks)"
flow-54,7e237e2,retezat_sfc,place,-0.375,-2.229,-0.727,,,,29792,"equal to trial-54"
flow-54,7e237e2,retezat_sfc,grt,-0.241,-1.370,-0.159,0,,,,
flow-54,7e237e2,retezat_sfc,route,0.141,0.000,-0.591,,0,,,"before the ECO; ECO rounds changed 378 and 3 cells"
flow-54,7e237e2,retezat_sfc,signoff,0.070,,0.013,,0,,34013,"SIGNOFF PASS (30 checks), and SIGNOFF PASS under signoff run --release (31 checks); make signoff then failed in the hand-off check: the top's GDS was streamed again after sign-off, because its stamp had hashed the partition's LEF and GDS before they existed (fixed in fedb986); not taken as the release"
release-1.0,fedb986,sfc_band,signoff,0.067,,0.049,,0,,51792,"release build from an empty folder in one piece (166 min); SIGNOFF PASS under the release bars (30 checks); figures equal flow-54's"
release-1.0,fedb986,retezat_sfc,place,-0.375,-2.229,-0.727,,,,29792,
release-1.0,fedb986,retezat_sfc,grt,-0.241,-1.370,-0.159,0,,,,
release-1.0,fedb986,retezat_sfc,route,0.141,0.000,-0.591,,0,,,"before the ECO; ECO rounds changed 378 and 3 cells"
release-1.0,fedb986,retezat_sfc,signoff,0.070,,0.013,,0,,34013,"SIGNOFF PASS under the release bars (31 checks); flat timing setup +0.067 ns, hold +0.013 ns; acceptance, UPF check, hand-off read-back and stricter antenna deck pass"
flow-55,ab49794,sfc_band,place,-0.015,-0.038,-0.692,,,819610,48845,"the partition's files equal release-1.0's; its stages equal flow-54's"
flow-55,ab49794,sfc_band,grt,-0.614,-18.640,-0.015,0,,,,
flow-55,ab49794,sfc_band,route,-0.485,-10.238,-0.128,,0,,,"before the ECO; ECO rounds changed 116 and 5 cells"
flow-55,94960e6,sfc_band,signoff,0.067,,0.049,,0,,51792,"SIGNOFF PASS (29 checks) at 94960e6 on the layout of ab49794, whose netlists equal 94960e6's; renews runs/signoff.csv"
flow-55,ab49794,retezat_sfc,place,0.226,0.000,-0.727,,,683194,30111,"sample sequencer, band D sequencer and register port mends"
flow-55,ab49794,retezat_sfc,grt,-0.581,-2.651,-0.163,0,,,,"worst path u_estimator.u_integrator.u3_valid to u_sums.open_used[11]"
flow-55,ab49794,retezat_sfc,route,-0.372,-1.279,-0.519,,0,,,"before the ECO; ECO rounds changed 303 and 4 cells"
flow-55,94960e6,retezat_sfc,signoff,0.104,,0.033,,0,,34171,"SIGNOFF PASS (30 checks) at 94960e6 on the layout of ab49794; at ab49794 gatesim failed from random start 2 on the synthesized netlist (canceller checks before reset), the other 29 checks passed"
flow-55,f436413,sfc_band,signoff,0.067,,0.049,,0,,51792,"SIGNOFF PASS under the release bars (30 checks) at f436413 on the layout of ab49794"
flow-55,f436413,retezat_sfc,signoff,0.104,,0.033,,0,,34171,"SIGNOFF PASS under the release bars (31 checks) at f436413 on the layout of ab49794"
trial-grt-v1,9dea8e6,retezat_sfc,place,0.476,0.000,-0.727,,,685524,30252,"top stages in a build folder of their own from flow-56's floorplan (netlist of f436413) on flow-56's partition views; slew margin 50% at placement and the clock tree, no repair at global route"
trial-grt-v1,9dea8e6,retezat_sfc,cts,0.381,0.000,0.027,,,767319,32973,
trial-grt-v1,9dea8e6,retezat_sfc,grt,-0.059,-0.059,-0.163,0,,771537,33748,"worst u_estimator.u_limiter.e6_gain[3] to u_linear.mantissa_q[10]; one slew violation left, a scan_en repeater's input at 2.70 ns against 2.51 (flow-55: -0.581)"
trial-grt-v2,9dea8e6,retezat_sfc,place,0.226,0.000,-0.727,,,683194,30111,"as trial-grt-v1, with repair at global route and no slew margin; placement equals flow-55's"
trial-grt-v2,9dea8e6,retezat_sfc,cts,0.114,0.000,0.026,,,765102,32842,
trial-grt-v2,9dea8e6,retezat_sfc,grt,0.015,0.000,0.031,0,,770487,33689,"after the repair; -0.581 before it, on the u3_valid paths of flow-55"
trial-grt-v3,9dea8e6,retezat_sfc,place,0.476,0.000,-0.727,,,685524,30252,"as trial-grt-v1, with repair at global route as well: the settings of 9dea8e6"
trial-grt-v3,9dea8e6,retezat_sfc,cts,0.381,0.000,0.027,,,767319,32973,
trial-grt-v3,9dea8e6,retezat_sfc,grt,0.121,0.000,0.033,0,,772660,33817,"after the repair, with no electrical violation; -0.059 before it"
flow-56,f436413,sfc_band,signoff,0.067,,0.049,,0,,51792,"make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--release RUN=flow-56 in a fresh clone with an empty build folder: SIGNOFF PASS under the release bars (30 checks); every stage summary and the final netlist equal flow-55's"
flow-56,f436413,retezat_sfc,signoff,0.104,,0.033,,0,,34171,"SIGNOFF PASS under the release bars (31 checks); stage summaries, final netlist and DEF equal flow-55's, the GDS differs in its header's date; the make run's later steps (hand-off, strict antenna deck) passed"
flow-57,15c69f0,sfc_band,place,-0.015,-0.038,-0.692,,,819610,48845,"make -j2 -k signoff NUM_CORES=7 at 15c69f0 in a fresh clone with an empty build folder; the partition's stages equal flow-56's"
flow-57,15c69f0,sfc_band,grt,-0.614,-18.640,-0.015,0,,888283,51665,
flow-57,15c69f0,sfc_band,route,-0.485,-10.238,-0.128,,0,888343,51676,"before the ECO; ECO rounds changed 116 and 5 cells"
flow-57,15c69f0,retezat_sfc,place,0.423,0.000,-0.728,,,685723,30374,"sample sequencer mend for relocks in grid frames 0 and 1; slew margin 50% at placement and the clock tree"
flow-57,15c69f0,retezat_sfc,cts,0.224,0.000,0.025,,,767306,33074,
flow-57,15c69f0,retezat_sfc,grt,0.048,0.000,0.030,0,,771940,33874,"+0.048 before the stage's repair too; the repair added 1 slew buffer (a scan_en repeater's input at 2.70 ns) and 24 hold buffers; worst u3_power[17] to u_sums.sum_q[44]"
flow-57,15c69f0,retezat_sfc,route,0.015,0.000,-0.484,,0,773274,34119,"before the ECO; ECO rounds changed 306 and 3 cells"
flow-57,15c69f0,retezat_sfc,eco,0.059,0.000,0.052,,0,778142,34427,"flow's view on sign-off's extraction"
flow-57,15c69f0,sfc_band,signoff,0.067,,0.049,,0,,51792,"SIGNOFF PASS (29 checks, --record) and SIGNOFF PASS under the release bars (30 checks), each run on its own at 15c69f0 after the make run's sign-off step stopped (--release and --record together are refused); the partition's databases, netlist, LEF and Liberty views equal flow-55's"
flow-57,15c69f0,retezat_sfc,signoff,0.059,,0.036,,0,,34427,"SIGNOFF FAIL (29 of 30 checks passed, --record): electrical, u_estimator.u_integrator.u_ram.u_ram/A_DOUT[7] drives 66.27 fF against 64 at the slow corner; the ECO's second round buffered A_DOUT[22] and its reroute lengthened A_DOUT[7]'s wire from 61.7 fF in the ECO's view; read-outs, acceptance and hand-off not run"
trial-eco-cap,85c6836,retezat_sfc,eco,0.062,0.000,0.051,,,,34430,"both ECO rounds with the memory outputs held to 57.6 fF, on a copy of flow-57's routed top in a build folder of its own (round 1 buffered 13 outputs, flow-57 10); on sign-off's extraction of the second round's database no pin is over its capacitance or slew limit at the slow corner, worst memory output 56.4 fF; no final stage, not signed off"
flow-58,165a4cf,sfc_band,place,-0.015,-0.038,-0.692,,,819610,48845,"make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-58 at 165a4cf in a fresh clone with an empty build folder; the partition's stage summaries equal flow-57's and its final database equals flow-55's"
flow-58,165a4cf,sfc_band,cts,0.039,0.000,0.013,,,887652,51549,
flow-58,165a4cf,sfc_band,grt,-0.614,-18.640,-0.015,0,,888283,51665,
flow-58,165a4cf,sfc_band,route,-0.485,-10.238,-0.128,,0,888343,51676,"before the ECO"
flow-58,165a4cf,sfc_band,eco,0.067,0.000,0.050,,0,890252,51795,"flow's view on sign-off's extraction after round 2 (round 1: +0.059 ns)"
flow-58,165a4cf,retezat_sfc,place,0.423,0.000,-0.728,,,685723,30374,"the top's stage summaries up to the route and its global-route and routed databases equal flow-57's"
flow-58,165a4cf,retezat_sfc,cts,0.224,0.000,0.025,,,767306,33074,
flow-58,165a4cf,retezat_sfc,grt,0.048,0.000,0.030,0,,771940,33874,"+0.048 before the stage's repair too"
flow-58,165a4cf,retezat_sfc,route,0.015,0.000,-0.484,,0,773274,34119,"before the ECO; ECO rounds changed 309 and 3 cells"
flow-58,165a4cf,retezat_sfc,eco,0.062,0.000,0.051,,0,778187,34430,"flow's view on sign-off's extraction; the 64x64 memory's outputs buffered from 57.6 fF (13 in round 1)"
flow-58,165a4cf,sfc_band,signoff,0.067,,0.049,,0,,51792,"SIGNOFF PASS (29 checks, --record) in the make run, and under the release bars (30 checks) in a run of its own at 165a4cf"
flow-58,165a4cf,retezat_sfc,signoff,0.062,,0.036,,0,,34425,"SIGNOFF PASS (30 checks, --record) in the make run, worst memory output 56.44 fF against 64; under the release bars SIGNOFF PASS (31 checks) in a run of its own; read-outs, acceptance checks, hand-off and stricter antenna deck passed"
flow-59,4bb6796,sfc_band,place,-0.015,-0.038,-0.692,,,819610,48845,"make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-59 at 4bb6796, the partition built from an empty build folder; its stage summaries equal flow-58's"
flow-59,4bb6796,sfc_band,cts,0.039,0.000,0.013,,,887652,51549,
flow-59,4bb6796,sfc_band,grt,-0.614,-18.640,-0.015,0,,888283,51665,
flow-59,4bb6796,sfc_band,route,-0.485,-10.238,-0.128,,0,888343,51676,"before the ECO"
flow-59,4bb6796,sfc_band,eco,0.067,0.000,0.050,,0,890252,51795,"flow's view on sign-off's extraction after round 2 (round 1: +0.059 ns)"
flow-59,4bb6796,sfc_band,signoff,0.067,,0.049,,0,,51792,"SIGNOFF PASS (29 checks, --record) in the make run, and under the release bars (30 checks) in a run of its own at 4bb6796"
flow-59,4bb6796,retezat_sfc,place,0.423,0.000,-0.728,,,685723,30374,"TopMetal2 straps 14 um apart (-spacing 14), none under TM2.bR's 5.0 um"
flow-59,4bb6796,retezat_sfc,cts,0.224,0.000,0.025,,,767306,33074,
flow-59,4bb6796,retezat_sfc,grt,0.046,0.000,0.031,0,,771924,33873,"+0.046 before the stage's repair too"
flow-59,4bb6796,retezat_sfc,route,0.015,0.000,-0.484,,0,773225,34112,"before the ECO; ECO rounds changed 301 and 8 cells"
flow-59,4bb6796,retezat_sfc,eco,0.078,0.000,0.050,,0,778105,34421,"flow's view on sign-off's extraction after round 2 (round 1: +0.053 ns); area and cells of the final database"
flow-59,4bb6796,retezat_sfc,signoff,0.076,,0.035,,0,,34416,"SIGNOFF PASS (30 checks, --record) in the make run, worst memory output 57.41 fF against 64; under the release bars SIGNOFF PASS (31 checks) in a run of its own; read-outs, acceptance checks, hand-off and stricter antenna deck passed"
grid-probe,11cd319,retezat_sfc,pdn,,,,,90,,,"flow-58's power grid script on flow-59's floorplan: the floorplan check finds 90 TopMetal2 strap pairs 4.0 um apart under TM2.bR (drc column: those pairs); decided -spacing 14 of 24e3c4d, which leaves none"
trial-e1,d09fc58,retezat_sfc,cts,0.288,0.000,0.010,,,763191,32678,"flow-59's placed top, 7 threads; clock gates with a tree of their own moved to the middle of their registers (193 moved, 2 kept); 612 pad cells (flow-59: 967)"
trial-e1,d09fc58,retezat_sfc,grt,0.089,0.000,0.030,0,,768192,33498,"+0.089 before the stage's repair too; clk spread at the global-route estimate 0.696 / 0.305 ns slow / fast (flow-59: 0.724 / 0.332)"
trial-e1,d09fc58,retezat_sfc,route,0.060,0.000,-0.534,,0,769781,33790,"before the ECO; clk spread on sign-off's extraction of 5_route 0.924 / 0.410 ns slow / fast (flow-59's 5_route: 0.865 / 0.454); not kept, taken back in de2eb09"
trial-e2,a36db56,retezat_sfc,eco,0.109,0.000,0.050,,0,780528,34927,"trial-e1's route and ECO round 1 with runs/trials/eco_clock_pads.patch: 991 clock pad cells, 1091 cells and 1363 nets changed, the reroute took 191 minutes; clk spread on sign-off's extraction 0.961 / 0.444 ns slow / fast; not kept"
flow-60,de2eb09,sfc_band,place,-0.015,-0.038,-0.692,,,819610,48845,"make -j2 -k signoff NUM_CORES=7 SIGNOFF_FLAGS=--record RUN=flow-60 at de2eb09 from an empty build folder; every stage summary equals flow-59's"
flow-60,de2eb09,sfc_band,cts,0.039,0.000,0.013,,,887652,51549,
flow-60,de2eb09,sfc_band,grt,-0.614,-18.640,-0.015,0,,888283,51665,
flow-60,de2eb09,sfc_band,route,-0.485,-10.238,-0.128,,0,888343,51676,"before the ECO"
flow-60,de2eb09,sfc_band,eco,0.067,0.000,0.050,,0,890252,51795,"flow's view on sign-off's extraction after round 2 (round 1: +0.059 ns)"
flow-60,de2eb09,sfc_band,signoff,0.067,,0.049,,0,,51792,"SIGNOFF PASS (29 checks, --record) in the make run, and under the release bars (30 checks) in a run of its own at de2eb09"
flow-60,de2eb09,retezat_sfc,place,0.423,0.000,-0.728,,,685723,30374,"every stage summary equals flow-59's"
flow-60,de2eb09,retezat_sfc,cts,0.224,0.000,0.025,,,767306,33074,
flow-60,de2eb09,retezat_sfc,grt,0.046,0.000,0.031,0,,771924,33873,"+0.046 before the stage's repair too"
flow-60,de2eb09,retezat_sfc,route,0.015,0.000,-0.484,,0,773225,34112,"before the ECO; ECO rounds changed 301 and 8 cells"
flow-60,de2eb09,retezat_sfc,eco,0.078,0.000,0.050,,0,778105,34421,"flow's view on sign-off's extraction after round 2 (round 1: +0.053 ns); area and cells of the final database"
flow-60,de2eb09,retezat_sfc,signoff,0.076,,0.035,,0,,34416,"SIGNOFF PASS (30 checks, --record) in the make run, worst memory output 57.41 fF against 64; under the release bars SIGNOFF PASS (31 checks) in a run of its own; clk spread 0.867 / 0.456 ns slow / fast; read-outs, acceptance checks, hand-off and stricter antenna deck passed"
