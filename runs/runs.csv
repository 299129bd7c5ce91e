run,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
1,placeholder units,synthesis,,,,,,12827.5,divider_enables.rst
2,placeholder units,placement,-340.6,-9227,1.2,,,13260.5,early_constraints.rst supply_pins.rst floorplan_check.rst
3,placeholder units,global placement (seeded regions),-422.4,-17886,,,,,timing_driven_placement.rst region_placement.rst
4,placeholder units,clock tree,-320.1,-9585,-348.7,,,13535.1,clock_tree.rst
5,placeholder units,routing,-334.1,-13957,-343.5,0,0,13612.7,
6,placeholder units,finishing (extracted),-318.0,-13218,-319.3,0,0,13612.7,
7,RTL at TAPS 12 before commit,global placement,-113.8,-863,-11.8,,,21068,region_placement.rst
8,committed RTL at TAPS 8,global placement,-81.6,-311,-11.6,,,19111.5,sizing.rst
9,committed RTL at TAPS 8,placement,0.7,0,-11.7,,,19184.4,first_placement.rst
10,committed RTL at TAPS 8,clock tree (hold repair stopped),,,-591.6,,,,clock_tree.rst
11,committed RTL at TAPS 8,global placement (routability driven),-404.1,-9201,-11.8,,,19370.8,placement_modes.rst
12,committed RTL at TAPS 8,placement (routability driven),1.4,0,-11.8,,,19585.8,placement_modes.rst
13,committed RTL at TAPS 8,clock tree (no insertion delay),0.1,0,-183.5,,,20424.3,clock_tree.rst
14,RTL with the blender fix at TAPS 8,placement,0.5,0,-11.6,,,19593.0,full_flow.rst
15,RTL with the blender fix at TAPS 8,clock tree,-0.3,-0.3,-137.9,,,20527.2,full_flow.rst
16,RTL with the blender fix at TAPS 8,routing,0.0,0,-209.0,0,0,20615.3,full_flow.rst
17,RTL with the blender fix at TAPS 8,sign-off (stock tree),18.4,,-96.3,0,0,16445.9,first_signoff.rst
18,present RTL with scan chains,clock tree with crossing evening,0.2,0,-227.1,,,20809.6,crossing_evening.rst
19,present RTL with scan chains,clock tree without evening,0.2,0,-177.2,,,20400.6,crossing_evening.rst
20,present RTL with scan chains,routing (global-route estimates),0.3,,-206.6,0,0,20473.8,crossing_evening.rst
21,present RTL with scan chains,sign-off (divider taps without evening),7.3,,-65.2,0,0,16098,routed_signoff.rst
22,present RTL with scan chains,sign-off (divider taps and crossing evening),1.0,,-67.1,0,0,16177,routed_signoff.rst clock_taps.rst
23,present RTL with scan chains,sign-off after ECO rounds A and B,6.5,,-66.3,0,0,16190,eco.rst
24,present RTL with scan chains,sign-off after ECO round C,8.1,,-10.6,0,0,16256,eco.rst
25,present RTL with scan chains,sign-off after ECO round D,4.0,,7.2,0,0,16264,eco.rst
26,present RTL with scan chains,sign-off after ECO round E,7.1,,1.8,0,0,16273,eco.rst
27,present RTL with scan chains,sign-off after ECO round F,7.1,,-7.4,0,0,16278,eco.rst
28,present RTL with scan chains,sign-off after ECO round G,7.1,,12.0,0,0,16279,eco.rst
29,present RTL with scan chains,sign-off after ECO round G without the empty pending rows (PASS),7.1,,12.0,0,0,16279,eco.rst
30,present RTL with scan chains,clock tree (placed trunk and H-tree with regional gates),0.3,0,-177.1,,,20141.5,clock_htree.rst
31,present RTL with scan chains,routing (H-tree first form; 3 rect-only violations on one H-tree net),-0.5,-0.7,-194.2,0,3,20486.0,clock_htree.rst
32,present RTL with scan chains,routing (H-tree with taps at their registers and spacing rule),-0.2,-0.2,-176.4,0,0,20494.2,clock_htree.rst
33,present RTL with scan chains,routing (H-tree with a tap on each side of a covering macro; its clock report PASS was read without the parasitics of 118 tree nets and is void: see row 34),0.0,0,-139.2,0,0,20502.7,clock_htree.rst
34,present RTL with scan chains,routing (H-tree; tree nets named apart from their cells; clock report FAIL at SS: clk_core insertion 378.6 ps and hold-side skew 80.6 ps),-0.2,-0.2,-58.9,0,0,20501.7,clock_htree.rst
35,present RTL with scan chains,H-tree after ECO round G and finishing; sign-off FAIL on crossings (a reset synchronizer first stage feeding a lockup latch) and record (power 34.09 mW against the stock tree's recorded 32.79 mW); clock report FAIL at SS on clk_core insertion 369.3 ps only,10.3,,12.0,0,0,,clock_htree.rst
36,present RTL with scan chains,clock tree stage at global route (four-way H-tree: clk_core mean 345.8 ps and max 380.8 ps against the binary tree's 349.9 and 374.6 ps on the same placement; not taken further),,,,,,,clock_htree.rst
37,present RTL with scan chains,routing (H-tree with the scan reorder fix; ECO round B's full reroute left 39 violations and round C's 1003; round D's route 0 violations at 887144 um and round E's at 885026 um; rounds F and G and sign-off not run),,,,0,0,,clock_htree.rst
38,present RTL with scan chains,sign-off of the H-tree fifth route after ECO round G and finishing: SIGNOFF PASS (28 passed); clock report FAIL at SS on clk_core insertion 372.6 ps and clk_d4 skew -81.6 ps only; crossings within 70 ps,6.4,,12.0,0,0,16358.8,clock_htree.rst
39,present RTL with scan chains,ECO round H first try on the fifth route (six late clock gates sized to ICGx8DC without a trial; routed 0 violations): clock report clk_d4 skew -84.6 ps (worse than -81.6) and clk_core insertion 377.9 ps; set back and not signed off,,,,0,0,,eco.rst
40,present RTL with scan chains,sign-off after ECO round H (late clock branches sized by trial) on the fifth route: SIGNOFF PASS (28 passed); clock report FAIL at SS on clk_core insertion 373.0 ps only; clk_d4 skew -62.5 ps,6.5,,8.2,0,0,16358.7,clock_htree.rst
