run,stage reached,synthesized cells,placed cells,WNS core_clk (ps),TNS (ps),hold,overflow,DRC,standard-cell area (um2),utilization (%),result
01_equivalence_setup,synthesis,30827,,,,,,,4768,,equivalence checker: equivalent after the job and script fixes
02_grid_m7,power grid,,,,,,,,,,grid connected after M7 straps were added
03_pin_channels,detailed placement,,,,,,,,,,check_placement clean with soft pin-channel blockages
04_whole_rtl,detailed placement,80091,83699,26.1,0,not run,not run,not run,11620,55.98,first placement of the whole RTL
05_early_constraints,early sign-off,80091,83699,,,,,,11620,55.98,early sign-off passing after three constraint fixes
06_current,detailed placement,85534,90215,24.6,0,not run,not run,not run,12645,55.99,placed netlist equivalent to the RTL and CI passing
07_reset_crossing,crossing check,85534,,,,,,,,,reset/core_rst_n fails; dont_touch on the reset nets taken back
08_committed_flow,detailed placement,85765,90612,28.6,0,not run,not run,not run,,55.93,whole RTL at commit 8f18b9e with the AND-form reset bypass
09_clock_tree,clock tree,85765,90612,7.9,0,11.3,,,15536.1,61.48,skew 28.0 ps and macro offsets 84 to 86 ps on estimates; insertion 342.5 ps estimated and about 365 ps routed
10_first_route,sign-off slack,85765,90612,24.9,0,-130.9,0,0,15562.1,61.53,functional timing met at all corners; shift-mode hold and port buffers failed
11_hold_cells,global route,85765,90612,5.5,0,7.5,0,,15491.8,61.40,hold buffers from 9.55% to 5.77% of cell area with the RVT delay cells
12_shift_crossings,final,85765,90612,27.1,0,4.3,0,0,15639.9,61.68,sign-off slack passing in both modes at all corners; slew on the inverted test_mode net and insertion delay 380.7 ps still open
13_first_signoff,whole sign-off,85765,108290,27.1,0,4.3,0,0,15643.2,61.68,SIGNOFF FAIL: ir 3.38%, drc 104 markers, slew on the test_mode select net, record not yet written
14_rtl_freeze,rtl freeze,85765,,,,,,,12665.5,55.93,RTL frozen; core 259.308 x 199.530 um
15_clock_and_grid,final (trial),85765,106716,18.6,0,14.8,0,0,15551.2,61.51,insertion 342.6 ps and skew 31.3 ps at SS; VDD drop 1.93%; slew met; DRC left with M4.S.2 at the SRAM pins
16_clean_signoff,whole sign-off,85765,106792,24.0,0,1.3,0,0,15554.6,61.51,SIGNOFF OPEN: every check passes but drc M4.S.2 at the SRAM pins (tool row); own checks pass; runs/signoff.csv recorded
17_views,hand-off views,85765,106716,18.6,0,14.8,,0,15551.2,61.51,views written; models within 0.71 ps of flat timing at SS and FF (no fix needed); stand-alone SDC reads back within 0.81 ps
18_closure_items,final (trial),85765,106795,24.0,0,3.9,0,,15558.2,61.53,M4.S.2: every connected stripe-end pin held whole by a window is marked in 3 draws (85/138/27); loops +49.3/+35.6 ps at SS need no offset; shift hold FF +1.3 to +3.9 ps (sign-off slack)
19_closure_signoff,whole sign-off,85765,106871,24.0,0,3.9,0,0,15561.5,61.53,SIGNOFF OPEN: every check passes but drc M4.S.2 at the SRAM pins (tool row); own checks pass; drc draws 2 and 3 all marked; runs/signoff.csv recorded
20_release,release,85765,106871,24.0,0,3.9,0,0,15561.5,61.53,release 1.0 at 9343913: make signoff OPEN; make handoff complete; signoff --release FAIL on the M4.S.2 tool row alone
21_boundary_rule,testbench,,,,,,,,,,boundary runs fail on the 1.0 detector (25 and 12 errors) and pass on 1.1; ten 1.0 runs pass on both
22_eco1,ECO to GDS,86270,107354,15.4,0,14.8,,0,15628.6,61.66,fourth build: 497 cells added by the change and 63 by repair; released cells held; leaf-only clock hookup; nearly constant cones copied after a failed equiv; router's extraction
23_clock_annotation,own check,,,,,,,,,,427 drivers without parasitics are outputs with no load; the clock check now fails on a clock net without parasitics
24_ci_output,CI,,,,,,,,,,CI output ends on its summary with nothing after it; runner-like progress lines reworded; partial sign-off verdicts printed in short
25_release_1_1,whole sign-off both levels,86285,107430,23.0,0,14.1,0,0,15628.6,61.66,release 1.1 at 4a265e6: prach SIGNOFF OPEN (drc tool row); prach_eco1 SIGNOFF FAIL (SE slew 445.7 ps at 39 new registers; drc tool row); equiv proved; handoff and view-check pass; release run not run
26_scan_enable_repair,ECO to GDS,86285,107355,23.0,0,14.1,,0,15628.7,61.66,ECO repair frees test_mode and scan_en for repair_design: SE slew 445.7 to 252.1 ps; frozen table keeps placement and clock_tree with 72 exceptions; cells added 561 and nets rerouted 911
27_port_reference,hand-off views,,,,,2.3,,,,,views read parasitics before constraints: shift hold at FF on smp_q[15] -3.88 to +2.6 ps in the model and stand-alone SDC; sign-off +3.9 ps unchanged
28_boundary_tests,testbench,,,,,,,,,,sidelobe_near and boundary_five cases: pass on 1.1; boundary runs fail on 1.0 (31 and 15 errors); eight hand-applied mutants all caught
29_release_1_1_1,whole sign-off both levels,86285,107431,23.0,0,14.1,0,0,15628.7,61.66,release 1.1.1 at 84b1ace: prach and prach_eco1 SIGNOFF OPEN (drc tool rows only); record 33a997f; release run SIGNOFF FAIL on the M4.S.2 tool row alone; handoff and view-check pass; ECO DRC draws 2 and 3 as release 1.0
30_dense_floorplan_trial1,whole sign-off prach_dense,86285,108543,37.8,0,5.3,0,112,15667,70.52,64% outline 242.676 x 186.570; ring node spread west; insertion delay 402.2 ps over 350 (own check); drc M4.S.2 tool row; record not written
30_dense_floorplan_trial3,whole sign-off prach_dense,86285,104794,22.7,0,5.3,0,168,15387,69.90,ring node region; insertion 332.1 ps; electrical fail 33 slew pins at the ring region after the shift repair; drc M4.S.2 tool row; record not written
30_dense_floorplan_trial4,partial sign-off prach_dense (parasitics slack clocks electrical placement power ir),86285,104823,22.7,0,5.7,0,,15388,69.90,slew and capacitance repair in the shift repair rounds; electrical 0 pins over; own checks pass (insertion 332.1 ps skew 33.9 ps loops +87.3/+49.3 ps)
31_release_1_2,whole sign-off three levels,86285,104823,22.7,0,5.7,0,168,15388,69.90,release 1.2 at 08f63c8: prach_dense prach prach_eco1 SIGNOFF OPEN (drc tool rows only); record d698766; eco1 rerun by hand after an out-of-memory stop; handoff and view-check of the derivative pass
32_view_models,hand-off views prach_dense,,,,,,,,,,hold tables of the models take back the lumped drive of long scan input wires; model against flat within 1.65 ps and at most +0.28 ps optimistic (was +4.46 ps); read-back bound kept at 1.5 ps (asynchronous checks timed at the slew of the other analysis)
33_spare_cells_trial3,partial sign-off prach_dense (slack electrical clocks),86285,107404,29.6,0,5.1,0,,15668,70.56,122 spare-cell islands (1952 cells 224.1 um2) reach 19.7 um; port pads HB1xp67 and up to eight shift repair rounds; trial 2 had -24.2 ps setup then -4.8 ps shift hold
34_release_1_3,whole sign-off three levels,86285,107404,29.6,0,5.1,0,180,15687,70.56,release 1.3 at 2df461d: prach_dense prach prach_eco1 SIGNOFF OPEN (drc tool rows only); record 5283d4d; make signoff uninterrupted 2 h 18 min peak 28.5 GB; release 1.2 rebuilt with spares off
35_end_mask,testbench,,,,,,,,,,end_mask run fails on 1.3 (9 errors) and passes on 1.4 with zero-work occasions and a core reset; prach_dense_eco2 lock design bench pass (12 runs 93 s); mutants 30/30 and 18/20 with none in the new logic; seven hand-applied mutants all caught
36_eco2,partial sign-off prach_dense_eco2 (all but function checks),86177,107404,27.0,0,5.1,0,180,15687,70.56,metal-only ECO of release 1.4 on the 1.3 layout: 14 spares 44 pins 33 nets rerouted; mask list M1 V1 M2 V2 M3; frozen and routing pass; first table (10 spares) missed setup by 6.0 ps in the flow; power and ir blocked by the tests of release 1.3
37_release_1_4,whole sign-off four levels,86177,107404,27.0,0,5.1,0,180,15687,70.56,release 1.4 at d19dd43: make signoff (clean clone of 7111a7b) 2 h 21 min 28.7 GB: prach_dense prach prach_eco1 SIGNOFF OPEN; prach_dense_eco2 failed at once (missing prerequisite; fixed 81bf537); its own run SIGNOFF FAIL on gatesim (end_mask time-out at gate level; now pending) and the M4.S.2 row
38_gatesim_time,testbench and gate-level times,,,,,,,,,,routed netlist simulates at a quarter of the synthesized rate on every level (buffers merged away; scan flip-flops; 74% of the time in the simulator's active region); end_mask split into end_mask and end_mask_reset (1.25 M and 1.44 M cycles; 490 s and 565 s on the routed netlist alone); bench 59 s; release 1.3 fails both (6 and 3 errors); 7 of 7 hand mutants caught by both runs
39_release_1_4_1,whole sign-off four levels,86177,107404,27.0,0,5.1,0,180,15687,70.56,release 1.4.1 at e450e13: make signoff uninterrupted 3 h 3 min 31.1 GB; prach_dense prach_dense_eco2 prach prach_eco1 SIGNOFF OPEN (M4.S.2 tool rows only); gatesim 24 of 24 at prach_dense_eco2 (longest 693 s); record unchanged; release run SIGNOFF FAIL on the M4.S.2 tool row alone (record 19 of 19); CI alone 30 min 12 s with the hand mutants (taken out of make ci; 24 min 59 s without them at 81429ca)
40_eco3,sign-off of the new level,86331,107404,27.0,0,5.1,0,180,15687,70.56,release 1.5 (reset assertion at a clock edge) as a metal-only change of release 1.4: 6 pins on 4 nets; M1 to M3; no cell; record run in a clean clone of 571ccf9 SIGNOFF OPEN (M4.S.2 tool row alone) 49 min 19 s; five layouts rebuilt byte for byte; reset skew test passes on 1.5 and fails on 1.4; release run SIGNOFF FAIL on the M4.S.2 tool row alone (record 19 of 19); own equivalence run inconclusive at first, then proved in two steps through the synthesized netlist (sign-off equiv and rtl proved); CI alone 25 passed in 25 min 43 s
41_ci_lanes,CI,,,,,,,,,,three lanes side by side; mutants at the newest level alone (9 cores); 25 passed in 30 min 51 s in one lane (b60b5c6) and in 10 min 58 s in three (74b72a3); 29 passed in 13 min 0 s with the ring cut test and release 1.4 mask runs back in CI (067929f); 29 passed in 8 min 51 s as CI runs it (e9b6663)
