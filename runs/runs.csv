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
flow-18,ce61dbd,retezat_sfc,place,-2.883,-251.396,-0.488,,,619122,26541,partition views of flow-18 (estimates); core 2329.44 x 4199.58 um; worst paths band D clamp and reset controls, log unit, core reset tree
flow-19,e8f515b,sfc_band,place,-0.032,-0.032,-0.676,,,816963,48856,placed at e8f515b with SETUP_REPAIR=1; ideal clocks; hold before the clock tree
flow-19,e29117e,sfc_band,cts,-0.069,-0.816,0.011,,,885240,51568,sg13g2_buf_8 tree under a sg13g2_buf_16 root; slow-corner skew 0.654 ns and mean register latency 2.517 ns; 635 hold buffers; placement parasitics
flow-19,e29117e,sfc_band,grt,-0.252,-2.642,-0.024,0,,885523,51620,global-route parasitics; Metal2 55% and Metal3 46% used; 52 antenna diodes; fill placed
flow-19,e29117e,sfc_band,route,,,,0,0,885551,51625,detailed routing 34 minutes on 8 threads with pin access, one antenna round 7 more; slacks judged at final
flow-19,e29117e,sfc_band,final,0.356,0.000,-0.005,0,0,885551,51625,extracted with the platform's nominal rules at both corners; three fast-corner hold misses of 5 ps; utilization 57.0%
