run,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
1,placeholder units,synthesis,,,,,,12827.5,divider_enables.rst
2,placeholder units,placement,-340.6,-9227,1.2,,,13260.5,early_constraints.rst supply_pins.rst floorplan_check.rst
3,placeholder units,global placement,-422.4,-17886,,,,,timing_driven_placement.rst region_placement.rst
4,placeholder units,clock tree,-320.1,-9585,-348.7,,,13535.1,clock_tree.rst
5,placeholder units,detailed route,-334.1,-13957,-343.5,0,0,13612.7,
6,placeholder units,finishing,-318.0,-13218,-319.3,0,0,13612.7,
7,RTL at TAPS 12 before commit,global placement,-113.8,-863,-11.8,,,21068,region_placement.rst
8,committed RTL at TAPS 8,global placement,-81.6,-311,-11.6,,,19111.5,sizing.rst first_placement.rst
9,committed RTL at TAPS 8,placement,0.7,0,-11.7,,,19184.4,first_placement.rst
10,committed RTL at TAPS 8,clock tree,,,-591.6,,,,clock_tree.rst
11,committed RTL at TAPS 8,global placement,-404.1,-9201,-11.8,,,19370.8,placement_modes.rst
12,committed RTL at TAPS 8,placement,1.4,0,-11.8,,,19585.8,placement_modes.rst
13,committed RTL at TAPS 8,clock tree,0.1,0,-183.5,,,20424.3,clock_tree.rst
14,RTL with the blender fix at TAPS 8,placement,0.5,0,-11.6,,,19593.0,full_flow.rst
15,RTL with the blender fix at TAPS 8,clock tree,-0.3,-0.3,-137.9,,,20527.2,full_flow.rst
16,RTL with the blender fix at TAPS 8,detailed route,0.0,0,-209.0,0,0,20615.3,full_flow.rst
17,RTL with the blender fix at TAPS 8,sign-off,18.4,,-96.3,0,0,16445.9,first_signoff.rst
18,present RTL with scan chains,clock tree,0.2,0,-227.1,,,20809.6,crossing_evening.rst
19,present RTL with scan chains,clock tree,0.2,0,-177.2,,,20400.6,crossing_evening.rst
20,present RTL with scan chains,detailed route,0.3,,-206.6,0,0,20473.8,crossing_evening.rst
21,present RTL with scan chains,sign-off,7.3,,-65.2,0,0,16098,routed_signoff.rst
22,present RTL with scan chains,sign-off,1.0,,-67.1,0,0,16177,routed_signoff.rst clock_taps.rst
23,present RTL with scan chains,sign-off,6.5,,-66.3,0,0,16190,eco.rst
24,present RTL with scan chains,sign-off,8.1,,-10.6,0,0,16256,eco.rst
25,present RTL with scan chains,sign-off,4.0,,7.2,0,0,16264,eco.rst
26,present RTL with scan chains,sign-off,7.1,,1.8,0,0,16273,eco.rst
27,present RTL with scan chains,sign-off,7.1,,-7.4,0,0,16278,eco.rst
28,present RTL with scan chains,sign-off,7.1,,12.0,0,0,16279,eco.rst
29,present RTL with scan chains,sign-off,7.1,,12.0,0,0,16279,eco.rst
30,present RTL with scan chains,clock tree,0.3,0,-177.1,,,20141.5,clock_htree.rst
31,present RTL with scan chains,detailed route,-0.5,-0.7,-194.2,0,3,20486.0,clock_htree.rst
32,present RTL with scan chains,detailed route,-0.2,-0.2,-176.4,0,0,20494.2,clock_htree.rst
33,present RTL with scan chains,detailed route,0.0,0,-139.2,0,0,20502.7,clock_htree.rst
34,present RTL with scan chains,detailed route,-0.2,-0.2,-58.9,0,0,20501.7,clock_htree.rst
35,present RTL with scan chains,sign-off,10.3,,12.0,0,0,,clock_htree.rst
36,present RTL with scan chains,clock tree,,,,,,,clock_htree.rst
37,present RTL with scan chains,ECO round E,,,,0,0,,clock_htree.rst
38,present RTL with scan chains,sign-off,6.4,,12.0,0,0,16358.8,clock_htree.rst
39,present RTL with scan chains,ECO round H,,,,0,0,,eco.rst
40,present RTL with scan chains,sign-off,6.5,,8.2,0,0,16358.7,clock_htree.rst
41,present RTL with scan chains,detailed route,,,,0,0,,clock_trunk.rst
42,present RTL with scan chains,ECO round 1,,,,0,0,,port_bands.rst eco_loop.rst
43,present RTL with scan chains,ECO round 1,,,,0,0,,eco_loop.rst
44,present RTL with scan chains,sign-off,7.3,,3.1,0,0,16358,clock_trunk.rst
45,present RTL with scan chains,ECO round B,-1.8,-2.5,-122.2,0,137,,clean_run.rst
46,present RTL with scan chains,sign-off,9.7,,12.0,0,0,16358.9,eco_loop.rst
47,present RTL with scan chains,ECO round 1,,,,,0,,skew_split.rst
48,present RTL with scan chains,ECO round 1,-4.9,-7.5,-111.4,0,641,,clean_run_final.rst
49,present RTL with scan chains,sign-off,10.3,,12.0,0,0,16594.6,clean_run_final.rst
50,RTL of 1f8a64f (swap drop and held registers mended),sign-off (record),10.1,,9.0,0,0,16671.0,rtl_mends_run.rst
51,RTL of 1f8a64f (swap drop and held registers mended),ECO loop again with flow of 587c812,,,,0,0,,rtl_mends_run.rst
52,RTL of 1f8a64f (swap drop and held registers mended),sign-off (clean checkout of 77b819f),10.3,,12.0,0,0,16669.8,rtl_mends_run.rst
53,RTL of 1f8a64f (swap drop and held registers mended),ECO loop with leaf arrivals kept (flow of f010ee6) and sign-off (record),10.3,,12.0,0,0,16670.3,leaf_arrival_run.rst
