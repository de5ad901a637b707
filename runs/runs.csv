run,date,state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,result
synth_zc24,2026-12-25,9c3de44 + working tree,synthesis,,,,,,18200.9,clock met by the synthesis estimate
synth_zc30,2026-12-25,9c3de44 + working tree,synthesis,,,,,,18449.2,clock met by the synthesis estimate
synth_zc32,2026-12-25,9c3de44 + working tree,synthesis,,,,,,18536.3,clock met by the synthesis estimate
place_1,2026-12-25,9c3de44 + working tree,detailed placement,91.7,0.0,8.8,0.100,,19970,north macros 0.012 um above the core
place_2,2026-12-25,9c3de44 + working tree,detailed placement,99.5,0.0,9.0,0.100,,19960,CI check clean
early_1,2026-12-25,9c3de44 + working tree,early sign-off,,,,,,,FAIL constrained and sdc
place_3,2026-12-25,9c3de44 + working tree,detailed placement,75.9,0.0,9.1,0.100,,19960,floorplan check clean
early_2,2026-12-25,9c3de44 + working tree,early sign-off,,,,,,,PARTIAL with 5 checks passed
equiv_1,2026-12-25,9c3de44 + working tree,equivalence of place_3,,,,,,,equivalent with scan_en held at 0
cts_trial,2026-12-25,9c3de44 + working tree,clock tree,38.8,0.0,10.0,,,,trial of the clock tree step without hold repair
scan_1,2026-12-25,872071a + working tree,detailed placement,79.4,0.0,11.5,0.100,,19963,16 chains and 3 lockups; floorplan and scan checks clean
scan_shift_1,2026-12-25,872071a + working tree,scan shift simulation of scan_1,,,,,,,every chain returned its pattern; BENCH PASS
equiv_2,2026-12-25,872071a + working tree,equivalence of scan_1,,,,,,,equivalent with scan_en and scan_mode held at 0
early_3,2026-12-25,872071a + working tree,early sign-off,,,,,,,PARTIAL with 5 checks passed
cts_1,2026-12-25,36e141f + working tree,clock tree,52.3,0.0,15.0,,,,registers 412 to 437 ps and memories up to 496 ps against the 350 ps limit
cts_2,2026-12-25,36e141f + working tree,clock tree,55.8,0.0,15.0,,,,port feed buffer and clusters of 40: registers 324 to 358 ps but curve memories up to 406 ps
cts_3,2026-12-25,36e141f + working tree,clock tree,57.0,0.0,15.0,,,,two buffers per memory: every memory within 15 ps of its clock's mean
route_1,2026-12-25,36e141f + working tree,GDS,57.1,0.0,12.2,0,0,,routed with no violation; double-width trunk rule written as taper
route_2,2026-12-25,36e141f + working tree,GDS,80.8,0.0,12.9,0,0,,stronger drivers for late registers made clk_core later (347.8 against 340.7 ps); taken out
final_1,2026-12-25,429f126 + working tree,GDS,64.7,0.0,10.5,0,0,20700,first layout given to the sign-off
signoff_1,2026-12-25,429f126 + working tree,sign-off,71.1,0.0,-69.6,0,0,20571,FAIL slack (shift hold) and electrical (scan_mode select slew; pclk port without buffer)
route_3,2026-12-25,429f126 + working tree,GDS,81.9,0.0,10.6,0,0,,pclk root delayed to the core mean: shift hold -112.3 ps from core to pclk
route_4,2026-12-25,429f126 + working tree,GDS,56.1,0.0,11.0,0,0,,pclk root beside the core root: shift hold -40.5 ps from pclk to core
final_2,2026-12-25,429f126 + working tree,GDS,75.4,0.0,4.8,0,0,20733,hold between pclk and the core clocks repaired as in shift; no shift hold miss
signoff_2,2026-12-25,429f126 + working tree,sign-off,79.6,0.0,10.7,0,0,20604,SIGNOFF PASS with 28 checks passed
scan_shift_2,2026-12-25,85ff383 + working tree,scan shift simulation of final_2,,,,,,,every chain returned its pattern; BENCH PASS
checks_1,2026-12-25,85ff383 + working tree,own checks of final_2,,,,,,,outline 4.000:1 at 55.8%; SLVT share and clock table clean
release_1,2026-12-25,aa9c518,make signoff from a clean checkout,79.6,0.0,10.7,0,0,20603,SIGNOFF PASS with 29 checks; own scripts clean
eco_1,2026-12-25,0f64dee + working tree,GDS with chains ordered by leaf and hold repaired in the ECO stage,89.9,0.0,8.1,0,0,,hold buffers 9148 to 2621 over three attempts; aim of fewer than 1500 missed
signoff_3,2026-12-25,8480356 + working tree,sign-off,95.4,0.0,2.8,0,0,,SIGNOFF PASS with 29 checks; figures recorded
release_2,2026-12-25,e8c8d3f,make signoff and signoff run --release from a clean checkout,95.4,0.0,2.8,0,0,,SIGNOFF PASS with 30 checks in both; own scripts clean
liberty_1,2026-12-25,1c0778e + working tree,timers with and without the ICG arc copy on release 1.0,,,,,,,copy needed by OpenROAD's timer only: 6952 registers unclocked in shift at FF without it
hold_2,2026-12-25,1c0778e to ad42063 + working trees,GDS with ECO hold rounds on missing ends only,69.4,0.0,5.1,0,0,,hold buffers 2609 to 472 over nine runs; aim of fewer than 1500 met
signoff_4,2026-12-25,ad42063 + records of 68a373e,sign-off,75.0,0.0,0.2,0,0,5490,SIGNOFF PASS with 29 checks and --record; own scripts clean
release_3,2026-12-26,68a373e,make signoff and signoff run --release from a clean checkout,75.0,0.0,0.2,0,0,5490,SIGNOFF PASS with 30 checks in both; own scripts clean; DEF equal to signoff_4
signoff_5,2026-12-26,e2c1e8f,sign-off of the layout with memory clock gating,94.9,0.0,1.2,0,0,5573,SIGNOFF OPEN with 28 checks passed and --record; mutants open (25 of 30 with the testbench held fixed); own scripts clean; power 79.56 to 47.82 mW
release_4,2026-12-26,0afaf7a,make signoff and signoff run --release from a clean checkout,94.9,0.0,1.2,0,0,5573,make signoff SIGNOFF OPEN with 29 passed and mutants open; --release SIGNOFF FAIL on mutants alone (25 of 30 with the testbench held fixed); own scripts clean; DEF equal to signoff_5
release_5,2026-12-26,2423751,make signoff and signoff run --release from a clean checkout,94.9,0.0,1.2,0,0,5573,make signoff SIGNOFF PASS with 30 passed; --release SIGNOFF PASS with 30 passed; mutants 26 of 30 and 19 of 20 with the scan capture test; own scripts clean; DEF equal to signoff_5
hold_3,2026-12-26,3f0a3f6 to e2d991c + working trees,layouts with the tree and chain order changes at the gated branches,83.1,0.0,2.3,0,0,5560,hold buffers 638 to 198 over 29 layouts; causes measured with make hold-causes
signoff_6,2026-12-26,e2d991c,sign-off of the layout with balanced gated branches,83.1,0.0,2.3,0,0,5560,SIGNOFF PASS with 29 checks and --record; own scripts clean; hold buffers 198; power 47.820 mW
release_6,2026-12-26,584f33d,make signoff and signoff run --release from a clean checkout,83.1,0.0,2.3,0,0,5560,make signoff SIGNOFF PASS with 30 passed; --release SIGNOFF PASS with 30 passed; mutants 26 of 30 and 19 of 20; own scripts clean; DEF equal to signoff_6; hold buffers 198
spares_1,2026-12-26,cc20bdf to 815b4ff + working trees,layouts with spare groups and the tree-step changes,81.0,0.0,3.4,0,0,5632,hold buffers 457 to 169 over six layouts; spare check clean from spares_1d on
signoff_7,2026-12-26,6f91604 + working tree,sign-off of the first layout with spare groups that passed the spare check (spares_1d),84.6,0.0,4.5,0,0,5634,SIGNOFF FAIL: clock slew at TT 82.1 ps at a lockup latch and 61 to 63 ps behind the curve-write delay buffers
signoff_8,2026-12-26,815b4ff,sign-off of the layout with spare groups (spares_1f),81.0,0.0,3.4,0,0,5632,SIGNOFF PASS with 29 checks and --record; own scripts and spare check clean; hold buffers 169; power 47.767 mW
eco_trial_1,2026-12-26,be1d83d,metal-only trial on the signoff_8 layout,81.0,0.0,3.4,0,0,5632,SIGNOFF PARTIAL with every run check passed (15); no cell added removed resized or moved; 4 nets routed again; clock table unchanged
release_7,2026-12-26,be1d83d,make signoff and signoff run --release from a clean checkout,81.0,0.0,3.4,0,0,5632,make signoff SIGNOFF PASS with 30 passed; --release SIGNOFF PASS with 30 passed; mutants 26 of 30 and 19 of 20; own scripts and spare check clean; DEF equal to signoff_8; hold buffers 169
joins_1,2026-12-26,8b55d2f,join nets of the slew change on the rebuilt base netlist,,,,,,,60 join nets over three colours; step bit 0 a net in each; proof EQUIVALENT and fault copy NOT-EQUIVALENT; level slack at SS +1806.0 to +1812.8 ps
slew_rise_1,2026-12-26,8b55d2f + working trees,routing trials of the slew change's metal patch,,,,,,,neighbours free 74 to 4705 violations; held nets with at most 12 spares a group 0 violations and 0 antenna; uncapped patch 106 and the stage stops
signoff_9,2026-12-26,8b55d2f to d677274,sign-off of the rebuilt base and of the change slew_rise,81.0,0.0,3.4,0,0,5632,base SIGNOFF PASS 30; change 30 passed with record failing for lack of rows and then SIGNOFF PASS 30 with --record; frozen 0 0 0 0 and 149 nets routed again; power 47.767 mW; own scripts clean
release_8,2026-12-26,1f134ec,make signoff and both configurations with --release from a clean checkout,81.0,0.0,3.4,0,0,5632,make signoff 61 min exit 0: ltm SIGNOFF PASS 30 and ltm-slew_rise SIGNOFF PASS 31; --release PASS for both; both DEFs equal to signoff_9; own scripts and spare check clean
grade_1,2026-12-26,be58f68 + working tree,synthesis and placement of the folded netlist at 800 ps,21.3,0.0,12.8,,,20133,no class misses at placement; apply datapath worst at +21.3 ps (2.7% of the period); no RTL change
grade_2,2026-12-26,381b19d,tree routing ECO and the speed grade's sign-off at 800 ps,61.7,0.0,0.4,0,0,5669.8,ltm_1250 29 passed and record missing; hold at FF +0.4 ps at u_regs status words and light-source codes; ECO hold margin 8 ps tried: +2.6 ps for 156 more buffers
grade_3,2026-12-26,3af1091,release 1.6 layout; sign-off of both configurations with --record,61.7,0.0,2.6,0,0,5678.9,ltm_1250 SIGNOFF PASS 29 (52.948 mW); ltm SIGNOFF PASS 29 (+150.7 ps at 889 ps; 47.761 mW); own scripts clean; 351 hold buffers
eco_trial_2,2026-12-26,3af1091 + trial configuration,metal-only trial on the release 1.6 layout,61.7,0.0,2.6,,0,,15 checks passed (partial run); frozen 0 0 0 0 and 3 nets routed again; no clock net
release_9,2026-12-26,04ed719,make signoff and both configurations with --release from a clean checkout,61.7,0.0,2.6,0,0,5678.9,make signoff 55 min exit 0: ltm_1250 SIGNOFF PASS 30 and ltm SIGNOFF PASS 30; --release PASS for both (23.0 and 22.0 min); DEF equal to grade_3; own scripts clean
checks_1,2026-12-26,ab32ba1 + working tree,Liberty check and gate shares at both grades on the current flow's layout,,,,,,,Liberty check pass at 800 and 889 ps (-0.9 ps SS and -0.8 ps FF at both); bad models pass with the router's writer and fail with OpenROAD's on 1076 figures a grade; macro views 5.790 mW at 4K120 at both grades and 3.475 and 3.689 mW on the workload
eco_signoff_1,2026-12-27,ab32ba1,ECO hold figures against the sign-off's on release 1.6's layout; dry runs of the fixed ECO on release 1.6's tree,,,3.3,,,,router's extraction 4.9 ps optimistic at the worst func FF end; fixed ECO within -0.06 to +0.95 ps; dry run at the per-class margins 181 hold buffers
tree_17,2026-12-27,b90d8ca and 75bfb9d,tree step: trunk sizing and splits from routed slews and memory feed taps; clock power given back,,,4.1,,,,no trunk end over 70 ps; clock power 0.8703 mW at TT (release 1.6 0.8864)
scan_order_17,2026-12-27,9a83b31 to 6aadeac,chain order step by branch with entry and exit flops by the fast corner's arrivals,,,4.2,,,,func-round scan-link buffers 53 to 8 on release 1.6's tree
hold_17,2026-12-27,b2ced16,release 1.7 layout; sign-off of both configurations with --record,59.5,0.0,3.4,0,0,5672.5,ltm_1250 SIGNOFF PASS 29 (52.924 mW); ltm SIGNOFF PASS 29 (+148.5 ps at 889 ps; 47.740 mW); 136 hold buffers; no trunk end over 70 ps; own scripts clean
eco_trial_3,2026-12-27,b2ced16 + trial configuration,metal-only trial on the release 1.7 layout,59.5,0.0,3.4,,0,,15 checks passed (partial run); frozen 0 0 0 0 and 3 nets routed again; no clock net
release_10,2026-12-27,565db9e,make signoff and both configurations with --release from a clean checkout,59.5,0.0,3.4,0,0,5672.5,make signoff 73 min exit 0: ltm_1250 SIGNOFF PASS 30 and ltm SIGNOFF PASS 30; --release PASS for both; DEF equal to hold_17; own scripts clean
floorplan_2x1_a,2026-12-27,a2e3f66 and bca7e83,derivative trial arrangement: curve groups facing a middle band (chosen),44.8,,,3,,,placement: curve read +547.6 apply +44.8 ps at 889; global route 376 mm and 27343 first-route overflows; placed clk_core max 317.6 ps
floorplan_2x1_b,2026-12-27,a2e3f66 and bca7e83,derivative trial arrangement: curve groups staggered,59.4,,,1,,,placement: curve read +543.8 apply +59.4 ps at 889; global route 416 mm and 30300 first-route overflows; placed clk_core max 367.6 ps (over 350)
block_18,2026-12-27,a2e3f66,block rebuilt from the generalized layout scripts,,,,,,,placed DEF cbf23561 and final DEF d2ccb24b: release 1.7's
block_18b,2026-12-27,6a37324,block rebuilt after the tree step's divider-gate step,,,,,,,final DEF dcf89bcf: missed release 1.7's (the block's quarter gate moved)
block_18c,2026-12-27,bd41a7e,block rebuilt with the divider-gate step limited to shared nets,,,,,,,final DEF d2ccb24b: release 1.7's; floorplan check clean and its fault run failing as it must
signoff_2x1_1,2026-12-27,2d0307c,derivative first routed layout and sign-off at 889 ps,64.2,0.0,3.7,0,0,,SIGNOFF FAIL ltm_2x1 28 passed: clocks (clock slew 66.2 ps at TT at 57 pins over 60) and record (no rows yet); ECO within -0.17 to +0.87 ps of sign-off at the 30 worst FF hold ends; 162 hold buffers
tree_2x1_2,2026-12-27,4c2bc7e,derivative: BUFx6f curve-write delay buffers two a leaf,,,,,,,lag 31 ps short; ECO added 350 cells; not routed further
tree_2x1_3,2026-12-27,24cea0d,derivative: BUFx6f at the pins and up to three BUFx4 ahead,,,,,,,clk_quarter skew 85.7 ps at SS routed (over 80)
tree_2x1_4,2026-12-27,24cea0d with the lag aim setting of 1053257 at 0 ps (4 threads),derivative: the same with the lag aim at the write registers,,,,,,,clk_quarter skew 76.9 ps; TT clock slew 55.6 ps at most; ECO added 148 cells
block_18d,2026-12-27,24cea0d,block rebuilt after the curve-write settings,,,,,,,final DEF d2ccb24b: release 1.7's
signoff_2x1_2,2026-12-27,1053257 (rebuilt equal at ba407c9),derivative layout of release 1.8; sign-off with --record at 889 ps,63.8,0.0,3.2,0,0,5609.0,ltm_2x1 SIGNOFF PASS 29 (47.686 mW); 148 hold buffers; clk_quarter skew 76.9 ps; no trunk end over 70 ps; ECO within -0.22 to +0.91 ps of sign-off; own scripts clean
eco_trial_2x1,2026-12-27,06dbaa0 + trial configuration,metal-only trial on the derivative's layout,63.8,0.0,3.2,,0,,15 checks passed (partial run); frozen 0 0 0 0 and 3 nets routed again; no clock net
release_11,2026-12-27,c9c16e4,make signoff and the three configurations with --release from a clean checkout,63.8,0.0,3.2,0,0,,make signoff 107.8 min exit 0: ltm_1250 SIGNOFF PASS 30 and ltm SIGNOFF PASS 30 on release 1.7's DEF; ltm_2x1 SIGNOFF PASS 30 (DEF 7153a17d); --release PASS for all three; own scripts clean on both layouts
curve_read_1,2026-12-27,b1867d6 and 976781a on the layouts of run release_11,path classes: the curve read class defined by its ends,,,,,,,curve read class 816 paths: block +524.0 (889 ps) and +435.0 (800 ps); derivative +522.9; release 1.8's class gave +307.1 on the block (a lockup-latch link); fault runs fail; CI failed on deaff71 at a port end (fixed in 976781a)
release_12,2026-12-27,976781a,make signoff and the three configurations with --release from a clean checkout,63.8,0.0,3.2,0,0,,make signoff 100.2 min exit 0: both final DEFs release 1.8's; ltm_1250 and ltm SIGNOFF PASS 30; ltm_2x1 SIGNOFF PASS 30; --release PASS for all three; curve read +524.0 / +522.9 ps; test command 1005 s with both placed-DEF fault runs failing as they must
mends_19,2026-12-27,a22ae71 and f9ef9fb against aa8f5d0,own tests of the four RTL defects,,,,,,,blank_pixels zone-cols-24 scan-shift presetn-enables each fail on aa8f5d0 and pass on the mended sources; curve_late fails with ev_late tied low
layout_19a,2026-12-27,ca15c18 (DEF checksums in d278a0f; sign-off at d240b18),final layout of both; sign-off with --record (signoff_19a),54.7,0.0,3.2,0,0,5672.9,ltm_1250 ltm ltm_2x1 SIGNOFF PASS 29 each; block clk_core skew 81.4 ps over 80 in the own clock table (ls_clk register and core reset synchronizer 24 ps early)
layout_19b,2026-12-27,2ebb446 + working tree (the tree step's leaf change of 9b1c2a8 alone),final layout of both,,,,,,,block clk_core skew 57.9 ps and clk_quarter 80.0 ps (fail at the limit) on the flow's extraction; derivative 29.7 and 66.3 ps
layout_19c,2026-12-27,9b1c2a8,final layout of both,56.6,0.0,3.3,0,0,5690.9,block final DEF daf3d501 and derivative ea8b158b; block skew 56.3 / 50.5 / 63.8 ps; hold buffers 265 and 224
signoff_19,2026-12-27,38eae32 (records in e3b39fe),sign-off with --record of the three configurations,56.6,0.0,3.3,0,0,5690.9,ltm_1250 ltm ltm_2x1 SIGNOFF PASS 29 each; setup +56.6 (800 ps) +145.6 (889 ps) +63.8 (derivative); own scripts clean on both layouts
release_13,2026-12-27,e3b39fe,make signoff and the three configurations with --release from a clean checkout,56.6,0.0,3.3,0,0,,make signoff 95 min exit 0: both final DEFs release 1.9's; ltm_1250 ltm ltm_2x1 SIGNOFF PASS 30; --release PASS for all three; liberty check -0.9 ps (block) +0.8 ps (derivative); test command 662 s
