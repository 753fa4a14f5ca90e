run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth_first,2026-12-22,da860a6,synthesis,-16,,,,,66702,19653.3,"worst slack by the layout estimate of synthesis; ideal clocks without high-fanout buffers give -600 and -41214; SLVT 7.5%"
place_slices,2026-12-22,9ddc583,placement,22.3,0,-12.0,,,77689,21948,"after setup repair at placement; before repair -48.4/-191.7; 9,984 slice-placed registers on site; SLVT 8.94%"
cts_trial,2026-12-22,bc9bb35,global route,11.7,0,3.3,1474,,84860,22863,"clock tree with SRAM clocks on the register tree and root delay, then global route; after the tree +20.3/0 and hold +8.2 (SS) +5.1 (FF); insertion at SS clk 343.0 to 369.6 (mean 353.6), cfg_clk 360.3 to 367.3 (mean 363.5); 5,799 hold buffers; overflow in tracks over the adjusted capacity"
mutants_first,2026-12-22,cfa5581,mutants,,,,,,,,"27 of 30 caught, 20 of 20 in control logic; 3 survivors with no port effect at COLUMNS 8"
route_first,2026-12-23,78fc6e1,whole sign-off,23.3,0,6.5,0,0,79512,14033,"first routed layout (flow run 6) and whole sign-off run: 25 checks passed; drc failed on the grid's M5 to M8 via stacks (M6.W.2 603, V7.M7.EN.1 111); structure on the unlisted lockup latch and 12 unread inputs; IR 1.47%; power 144.8 mW; clk registers 296.8 to 339.3 ps at SS"
route_grid,2026-12-23,5d96ee1,final,10.7,0,5.65,0,0,77086,,"flow run 9 with M7 grid straps and the blender fix: flow's extraction setup +10.7 ps, hold +5.65 ps, no routed repair needed; insertion at SS on routed parasitics clk 311.8 to 350.8 ps (mean 327.3), cfg_clk 316.4 to 325.0; SLVT 12.81%; neighbour port run: mask_tready -13.54 ps at SS"
signoff_first,2026-12-23,9b1fd3e,whole sign-off,17.5,0,5.5,0,0,77086,13981,"28 checks passed, record failed on its stale pending row; IR 1.65%; power 146.5 mW; coverage 100%/99.8%; mutants 27/30, 20/20; drc on 77 of 384 windows"
signoff_pass,2026-12-23,dad0af6,whole sign-off,17.5,0,5.5,0,0,77086,13981,"SIGNOFF PASS: 29 passed, 5 not applicable; figures within 2% of runs/signoff.csv; CI in a clean clone 21 of 21 steps in 43.5 min"
mutants_second,2026-12-23,6a770fc,function,,,,,,,,"cycle count of every tile kind checked in the bench, mixed case at COLUMNS 3 and 9: 28 of 30 mutants caught, 20 of 20 in control logic; lines 100%, branches 99.8% with no exclusions"
ir_drop,2026-12-23,dad0af6,analysis,,,,,,,,"flow 5.58% at 297 mW and SS against sign-off 1.65% at 146.5 mW and TT: supply and corner x1.23, activity x1.94, router's analysis with both corners x1.4; 2.24% of 0.7 V at the highest activity estimated to be reachable (245 mW)"
views_second,2026-12-23,82105e5,views,,,,,,,,"views check over netlists, LEF, SPEF and both Liberty views, pins by edge and order, every output within 2% of flat timing, named ports within 2% of the sign-off run; seen to fail on a moved pin and altered arcs"
clock_tree_second,2026-12-23,ca58f57,final,12.6,0,6.7,0,0,,,"flow run 9: clk registers 342.2 to 371.4 ps at SS (mean 356.0), SRAMs 15 ps ahead, cfg_clk 351.8 to 356.9; all eight neighbour port figures pass (input setup +11.86 ps); 6,077 hold buffers (445.5 um2), 423 on SRAM inputs"
signoff_closing,2026-12-23,c2700c4,whole sign-off,12.6,0,6.7,0,0,79401,14085,"make signoff from a clean clone: SIGNOFF PASS, 28 passed, 6 not applicable; every own check and the views check pass; IR 1.64% at 146.2 mW; SLVT 9.38%; mutants 28/30, 20/20; 71.5 min"
release_1_0,2026-12-23,fc2ea61,release sign-off,12.6,0,6.7,0,0,79401,14085,"signoff --release: SIGNOFF PASS, 29 passed; rebuild from a fresh clone equal byte for byte, SIGNOFF PASS and VIEWS CHECK PASS in 84 min"
review_draws,2026-12-23,8fb606e,mutant and DRC draws,,,,,0,,,"mutant draws of seeds 0 to 4 and 7 after the bench changes: 27 or 28 of 30 and 18 to 20 of 20 (before: 26 to 28 and 16 to 20); 10 survivors caught by new cases; coverage 100/99.8 (own bench 99.2/98.8); gatesim passes; DRC seeds 1 to 7 on the release layout all pass, 237 of 384 windows reached by eight draws"
r11_flow1,2026-12-23,5eff742,final,17.2,0,5.11,0,,,,"release 1.1 flow run 1 (tree script not committed): ICGx2 with a BUFx12f at each SRAM pin, 53 ps stage; SRAM pins 26 to 39 ps after the registers' mean by the estimate"
r11_flow2,2026-12-23,5eff742,final,15.56,0,6.10,0,,78921,14112.5,"run 2 (tree script not committed): ICGx8DC alone, 36 ps stage; every clock pin within 370.3 ps; neighbour input setup +19.51 ps; 5,198 hold buffers, 3,825 on scan hops"
r11_hold_cells,2026-12-23,5eff742,final,11.64,0,5.27,0,,,13969.3,"trial on run 2 with HB1xp67 to HB4xp67 allowed in repair: 5,739 hold buffers, 63 um2 less area; not kept"
r11_flow3,2026-12-23,64a2462,final,6.17,0,5.91,0,0,74787,13851.5,"run 3: chains stitched again by clock branch after the tree; 1,509 hold buffers, 93 on scan hops; 286 crossing hops; SRAM pins 332.7 to 351.4 ps, registers 345.2 to 368.9 ps; gate enables +93.2 ps setup at SS"
r11_partial,2026-12-23,64a2462,sign-off slack electrical clocks power ir,7.4,0,5.9,,,,,"signoff run --only slack,electrical,clocks,power,ir on run 3: all PASS, 83.21 mW (predicted 83.1), IR drop 1.30%"
r11_closing,2026-12-23,29a241e,whole sign-off,7.4,0,5.9,0,0,74787,13851.5,"make signoff from a clean clone: SIGNOFF PASS, 28 passed, 6 not applicable; every own check and the views check pass; 83.21 mW; IR 1.30%; 1,509 hold buffers, 93 on scan hops; mutants 28/30, 20/20; 48.5 min"
r11_ci,2026-12-23,0a0a445,CI,,,,,,,,"CI in a clean clone with HOME unset: 25 of 25 steps pass in 17.1 min beside the closing and release runs"
r11_release,2026-12-23,ad3eae8,release sign-off,7.4,0,5.9,0,0,74787,13851.5,"signoff --release: SIGNOFF PASS, 29 passed, record 17 of 17 against the closing run; routed DEF of ad3eae8 equal byte for byte to the closing run's; 25.8 min"
eco1_dry,2026-12-24,0f9625e,ECO dry run,6.2,0,5.9,,0,74810,13852.4,"make eco-layout ECO_BUILD=build/eco1/dry on a copy of the release 1.1 database: 9 gates, 13 fillers out and 19 in, 31 nets routed, no cell moved; setup and hold by the ECO's timing script"
eco1_partial,2026-12-24,35a0e99,sign-off frozen placement routing clocks power ir,,,,,0,,13852.4,"first runs on the layout: frozen failed on 13 excepted fillers that match no change, and the netlist reader on a net named like its gate; after both fixes frozen PASS with cells_added 9, cells_moved 0, nets_rerouted 31; 83.21 mW, IR 1.30%"
eco1_closing,2026-12-24,1e67760,whole sign-off of both releases,7.4,0,5.9,0,0,74796,13852.4,"make signoff from a clean clone: SIGNOFF PASS hoc (28 passed) and hoc-eco1 (29 passed), every own check on both layouts; the ECO views check failed on two DEF inputs of the ECO run, passed after the fix of b875945; 85 min"
eco1_ci,2026-12-24,1e67760,CI,,,,,,,,"CI in a clean clone with HOME unset: 32 of 32 steps pass in 18.5 min beside the closing run"
eco1_release,2026-12-24,365b6e8,release sign-off,7.4,0,5.9,0,0,74796,13852.4,"signoff run signoff/hoc_eco1.toml --release: SIGNOFF PASS, 30 passed, record 17 of 17 against the closing run; 34 min"
eco1_mutant_draws,2026-12-24,1e67760,mutant draws,,,,,,,,"signoff --only mutants --seed 1 to 8 on hoc_eco1: seeds 1 to 4 and 6 to 8 meet both bars; seed 5 catches 21 of 30 over all modules (twice); one mutant on a changed line (seed 1, in-band term stuck at 0, caught)"
mut13_s0,2026-12-24,74d53b6,mutant draws,,,,,,,,"signoff --only mutants --seed 0 -j 3: 28 of 30 caught, 20 of 20 in control logic; survivors 17 and 21; 538 s"
mut13_s1,2026-12-24,74d53b6,mutant draws,,,,,,,,"seed 1: 27 of 30, 18 of 20; survivors 2, 14, 18, 93, 100; 742 s"
mut13_s2,2026-12-24,74d53b6,mutant draws,,,,,,,,"seed 2: 27 of 30, 18 of 20; survivors 21, 27, 28, 98, 102 (28 proved equivalent in the draw of release 1.2, undecided here); 619 s"
mut13_s3,2026-12-24,74d53b6,mutant draws,,,,,,,,"seed 3: 28 of 30, 19 of 20; survivors 1, 27, 107; 623 s"
mut13_s4,2026-12-24,74d53b6,mutant draws,,,,,,,,"seed 4: 27 of 30, 19 of 20; survivors 5, 10, 31, 96; 621 s"
mut13_s5,2026-12-24,74d53b6,mutant draws,,,,,,,,"seed 5: 21 of 30 (bar 26, fail), 20 of 20; survivors 1, 3, 5, 6, 9, 10, 17, 24, 25; 841 s"
mut13_s6,2026-12-24,74d53b6,mutant draws,,,,,,,,"seed 6: 28 of 30, 17 of 20; survivors 14, 23, 98, 102, 110; 682 s"
mut13_s7,2026-12-24,74d53b6,mutant draws,,,,,,,,"seed 7: 27 of 30, 19 of 20; survivors 12, 21, 29, 99; 553 s"
mut13_s8,2026-12-24,74d53b6,mutant draws,,,,,,,,"seed 8: 28 of 30, 19 of 20; survivors 6, 11, 91; 575 s"
mut13_after_s5,2026-12-24,74d53b6,mutant draws,,,,,,,,"seed 5 with case pass_ends/mixed read by the mixed run (working tree): 22 of 30 (fail), 20 of 20; survivor 6 caught by the mixed run; 680 s"
mut13_after_s0,2026-12-24,74d53b6,mutant draws,,,,,,,,"seed 0 with case pass_ends/mixed: 28 of 30, 20 of 20, as before; 489 s"
mut13_bench,2026-12-24,b5304e1,bench,,,,,,,,"signoff --only lock,design,bench -j 3 in the working tree with pass_ends/mixed: lock 3 of 3, design 14 of 14, bench 16 of 16, rtl_simulation_s 16.3; clones of 74d53b6 gave 16.3 before the case and 15.6 after; a 13th run fails the design check (at most 12)"
r13_trial,2026-12-24,c3726ae,trial at 625 ps,9.3,0,3.5,0,0,75926,13910.9,"release 1.2's RTL laid out at 677.965 ps and timed at 625 ps: sign-off setup -29.7 ps, 169 endpoints; synthesized and laid out at 625 ps: no failing endpoint, neighbour inputs +7.95 ps, 89.48 mW, IR 0.98%"
r13_closing,2026-12-24,9206aa3,whole sign-off of both grades,9.3,0,3.5,0,0,75926,13910.9,"make signoff from a clean clone: SIGNOFF PASS hoc_1600 (28 passed, 89.48 mW) and hoc (28 passed, setup +62.3 ps, 82.65 mW), every own check and the views check; 75 min"
r13_release_1600,2026-12-24,ed0df8f,release sign-off,9.3,0,3.5,0,0,75926,13910.9,"signoff run signoff/hoc_1600.toml --release: SIGNOFF PASS, 29 passed, record 17 of 17; 25 min"
r13_release_1475,2026-12-24,ed0df8f,release sign-off,62.3,0,3.5,0,0,75926,13910.9,"signoff run signoff/hoc.toml --release: SIGNOFF PASS, 29 passed, record 17 of 17; 30 min"
r13_drc_draws,2026-12-24,ed0df8f,DRC draws,,,,,0,,,"signoff --only drc --seed 1 to 4 on the release layout: no violation; 209 of 384 windows with the closing run's draw"
r13_ci,2026-12-24,e0211a3,CI,,,,,,,,"CI in a clean clone with HOME unset: 27 of 27 steps pass in 33.3 min, with both grades timed (timing 15 min, timing-1475 after it)"
r14_first,2026-12-24,eecdd57,layout with spare groups,7.1,0,12.3,0,0,78242,14316,"first layout of the 87 groups at 625 ps, flow of release 1.3: sign-off setup +9.2 ps, hold +6.8 ps, 91.5 mW, but SLVT 33.47% (the hold repair after the tree sized all cells together with threshold swaps)"
r14_no_vt_swap,2026-12-24,2422545,hold repair without threshold swaps,4.2,0,12.4,0,0,78265,,"SLVT 23.02%; sign-off setup +6.8 ps, hold +1.4 ps; inputs against the neighbours' clock -0.48 ps (tree mean 348.0 ps, bounded by the store_low pin)"
r14_macro_reach,2026-12-24,94779f4,macro feeds within 150 um,6.8,0,12.3,0,0,78546,,"tree mean 355.3 ps, no routed repair needed, neighbour inputs +9.74 ps, SLVT 14.15%"
r14_closing,2026-12-24,c76bab6,whole sign-off of both grades,9.9,0,4.4,0,0,78546,14085.5,"make signoff from a clean clone: SIGNOFF PASS hoc_1600 (28 passed, 88.99 mW, IR 0.97%) and hoc (28 passed, setup +62.8 ps, 82.19 mW), every own check and the views check; DEF 7000f7fc"
r14_ci,2026-12-24,8ea1296,CI,,,,,,,,"CI in a clean clone with HOME unset: 31 of 32 steps passed in 47.0 min while the closing run and two release runs shared the machine; eco-equiv failed at its check against release 1.4's RTL (INCONCLUSIVE), which CI leaves out from 354dee2"
r14_release_1475,2026-12-24,a820bd0,release sign-off,62.8,0,4.4,0,0,78546,14085.5,"signoff run signoff/hoc.toml --release: SIGNOFF PASS, 29 passed"
r15_eco2,2026-12-24,c76bab6,ECO 2 stage and sign-off of both grades,9.6,0,4.9,0,0,78546,14085.5,"make signoff, ECO part: 30 spare cells reconnected, 0 cells added/removed/moved/resized, 63 nets routed again, M1 to M4 and V1 to V3 only; SIGNOFF PASS hoc-eco2-1600 (29 passed, 88.99 mW) and hoc-eco2 (29 passed, setup +62.6 ps, 82.19 mW); ECO DEF e7365d73 as dry run 12"
r14_release_1600,2026-12-24,a820bd0,release sign-off,9.9,0,4.4,0,0,78546,14085.5,"signoff run signoff/hoc_1600.toml --release: SIGNOFF PASS, 29 passed (a first attempt beside two other sign-off runs was killed for memory)"
r15_release,2026-12-24,50a1937,release sign-off of ECO 2,,,,,,,,"signoff run --release of hoc-eco2 and hoc-eco2-1600 stopped unfinished: 25 and 19 checks ended, all passed (frozen among them)"
r15_release_1600,2026-12-24,50a1937,release sign-off of ECO 2,9.6,0,4.9,0,0,78546,14085.5,"signoff run signoff/hoc_eco2_1600.toml --release -j 8 in a clean clone with the closing run's build: SIGNOFF PASS, 30 passed, nothing open"
r15_release_1475,2026-12-24,50a1937,release sign-off of ECO 2,62.6,0,4.9,0,0,78546,14085.5,"signoff run signoff/hoc_eco2.toml --release -j 8 in the same clone: SIGNOFF PASS, 30 passed, nothing open"
r15_ci,2026-12-24,0d1fbdd,CI,,,,,,,,"CI in a clean clone with HOME unset: 34 of 34 steps pass in 35.3 min, eco-equiv-release among them (EQUIVALENT to the patched RTL, NOT-EQUIVALENT to release 1.4's under the configuration-clock job)"
r15_closing,2026-12-25,0d1fbdd,whole sign-off of release 1.4 and ECO 2,9.6,0,4.9,0,0,78546,14085.5,"make signoff SIGNOFF_ARGS=""-j 8 --record"" from a clean clone: exit 0 in 146 min; DEFs 7000f7fc and e7365d73 as before; SIGNOFF PASS hoc_1600 and hoc (28 passed), hoc-eco2-1600 and hoc-eco2 (29 passed), eco-equiv-release and both views checks pass; no row of runs/signoff.csv changed"
r16_layout,2026-12-25,7a25403,routed layout of release 1.6,12.98,,8.79,0,0,75875,13992.8,"flow's own report after routing; first layout of the plan's first rule (readies low whenever the output register holds): +2.36 and +9.44; release 1.4: +6.77 and +12.27"
r16_slack_1600,2026-12-25,7a25403,sign-off slack at 1.6 GHz,18.97,0,2.44,0,0,75875,13992.8,"signoff run signoff/hoc_1600.toml --only slack,electrical on the layout of 7a25403; comp_tready to the ready flip-flops +114.6 ps against the neighbours' clock"
r16_slack_1475,2026-12-25,7a25403,sign-off slack at 1.475 GHz,71.9,0,2.44,0,0,75875,13992.8,"signoff run signoff/hoc.toml --only slack,electrical on the same layout"
r16_closing_first,2026-12-25,09d6ef6,whole sign-off of release 1.6,18.97,0,2.44,0,0,75875,13992.8,"make signoff from a clean clone: DEF 1463044c, every own check passed; SIGNOFF FAIL hoc_1600 on power, ir and goals (the power workload named test=workload, not the copy's test=workload,cases=); stopped during hoc"
r16_ci,2026-12-25,4203859,CI,,,,,,,,"CI in a clean clone with HOME unset: 30 of 30 steps pass in 48.4 min beside the closing run"
r16_closing,2026-12-25,4203859,whole sign-off of release 1.6,18.97,0,2.44,0,0,75875,13992.8,"make signoff SIGNOFF_ARGS=""-j 8 --record"" from a clean clone: exit 0 in 124.7 min; DEF 1463044c; SIGNOFF PASS hoc_1600 (28 passed, 90.21 mW) and hoc (28 passed, setup +71.9 ps, 83.32 mW); every own check and the views check pass"
