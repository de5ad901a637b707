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
