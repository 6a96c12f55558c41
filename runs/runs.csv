run,record,synthesis,stage,cells,cell_area_mm2,core_um,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,wall_min,notes
1,01_first_placement.rst,hierarchical,detailed placement,139052,0.953,2006.06 x 1931.20,40.5,-0.141,-0.29,-0.13,,,,ideal clocks; aspect 1.04 fails; scan_en and tie nets unbuffered
2,02_placement_without_timing.rst,hierarchical,global placement,139052,,2006.06 x 1931.20,,-3.39,-1127.94,,,,,database of run 1 placed for wire length only
3,03_flat_synthesis.rst,flat,detailed placement,95619,0.774,2006.06 x 1670.08,42.3,0.048,0.00,-0.43,,,,ideal clocks; aspect 1.20 fails; 45 slew misses on tie nets
4,04_one_timing_iteration.rst,flat,global placement,95619,,2006.06 x 1670.08,,-0.31,-0.35,,,,,database of run 3 with one timing iteration
5,05_wide_outline.rst,flat,detailed placement,89374,0.741,2241.12 x 1496.00,40.4,-0.443,-6.55,-0.43,,,,ideal clocks; all floorplan checks and signoff early pass
6,06_eight_threads.rst,flat,detailed placement,92487,0.741,2241.12 x 1496.00,40.4,0.531,0.00,-0.43,,,,run 5's flow at 8 threads; ideal clocks; floorplan check and early sign-off pass
7,07_lane_count.rst,flat,synthesis,104116,,,,,,,,,,LANES = 3 for the lane count; not placed
8,08_repeated_runs.rst,flat,detailed placement,89374,0.738,2241.12 x 1496.00,40.2,0.22,0.00,-0.43,,,,repeat of run 5 in the work tree
9,08_repeated_runs.rst,flat,detailed placement,89374,0.743,2241.12 x 1496.00,40.5,0.36,0.00,-0.43,,,,copy of the repository with an empty HOME
10,10_clock_tree.rst,flat,clock tree,,,2241.12 x 1496.00,,,,,,,,trials of the clock tree on run 9's stitched database; placement parasitics
11,11_first_full_pass.rst,flat,global route,,,2241.12 x 1496.00,,,,,133250,,,scan chains ordered by x first; 12.44 m of wire after 30 rounds
12,11_first_full_pass.rst,flat,GDS,129399,0.795,2241.12 x 1496.00,43.36,-1.773,-205.2,-0.069,0,19404,,detailed routing stopped after four rounds; slack from sign-off on extracted parasitics
13,14_third_pass.rst,flat,GDS,134730,0.837,2241.12 x 1496.00,45.67,-0.622,-4.535,-0.075,0,0,,ECO not applied; sign-off slack on its extraction; 114 antenna nets; routing and DRC deck and LVS pass; routed in 13_second_pass.rst
14,14_third_pass.rst,flat,detailed route,,,2241.12 x 1496.00,,-0.30,-2.54,0.04,0,0,,tree of 9747926; slack at global route; router reached 0 violations with 304 antenna nets; stopped in the first antenna round; no database kept
13e,14_third_pass.rst,flat,ECO detailed route,,,2241.12 x 1496.00,,,,,,0,,ECO trial on run 13 routed database: 203 hold and 40 design buffers; routed to 0 violations in 1 h 57 min; 143 antenna nets; stopped in the first antenna round; no timing after the ECO
14w,14_third_pass.rst,flat,global route,,,2241.12 x 1496.00,,-0.23,-0.37,0.02,0,,,trial: run 14 repaired database plus repair_design -max_wire_length 600; 7937 diodes and 17 antenna nets at global route
14d2,14_third_pass.rst,flat,global route,,,2241.12 x 1496.00,,-0.30,-0.72,-0.05,0,,,trial: 14w plus 338 SRAM input drivers; 5420 diodes and 0 antenna nets at global route; 14d with dont_touch drivers stopped with RSZ-3006
15a,15_strips_and_narrowing.rst,flat,global route,,,2264.12 x 1509.60,,,,,105,,"gpl 30 at 8 threads, grt 6",make signoff on 613f5e5; overflow at the lower corners of RES0 where the strip opens into the gaps; 60 iterations gave 108
15b,15_strips_and_narrowing.rst,flat,global route,,,2264.12 x 1509.60,,,,,3328,,gpl 29 at 8 threads,soft blockages over the eight gaps; overflow around both residual banks
15,15_strips_and_narrowing.rst,flat,GDS,127653,0.827,2264.12 x 1509.60,43.55,-0.464,-1.371,0.048,0,0,"gpl 26 and grt 6 at 8 threads; detailed route 76 and antenna round 60 at 14; final, GDS and timing 5 at 6; sign-off 24 at -j 8","soft blockages over both strips; sign-off on the database before the antenna round, without the ECO; 4324 diodes at global route, 113 antenna nets after routing, 12 after one round; flow timing on sign-off RC equal to sign-off"
15n,15_strips_and_narrowing.rst,flat (base netlist),global route,,,2264.12 x 1425.28,,,,,508,,"run at low priority beside run 15, not timed",narrowed revision from run 15 stitched database; repair stopped with RSZ-0025 at the 70% cap and ran again at 74%; 1428 hold buffers; overflow in the upper channel at the mouths of the gaps beside RES1 and CORR3
15e,15_strips_and_narrowing.rst,flat,GDS,127984,0.828,2264.12 x 1509.60,43.60,-0.337,-1.224,0.051,0,0,"ECO 50 at 14 threads, its route 25; sign-off 30 at -j 8","run 15 routed database after one antenna round; ECO changed 21 cells, 116 nets routed again in its first attempt; sign-off: SIGNOFF OPEN, 25 pass, 2 antenna nets, 20 slew and 1 capacitance pins; figures from that sign-off run (16 record)"
15e2,16_eco_rounds_tree_and_narrow_route.rst,flat,ECO detailed route,,,2264.12 x 1509.60,,-1.80,-81.51,0.05,0,0,"repair 2, route 61 and antenna round 54 at 8 threads","second ECO round on 15e with cloning and buffering allowed, setup margin 0.40 ns, slew margin 20%; 226 cells, 1348 nets routed again, 66 diodes; a clone 326 um from its flop made 87 endpoints miss; flow timing at sign-off RC; discarded"
15n2,16_eco_rounds_tree_and_narrow_route.rst,flat (base netlist),global route,,,2264.12 x 1425.28,,,,,210,,"gpl 45, cts to grt 20 at 5 threads",narrowed revision placed at density 0.60; 148 met3 and 60 met4 overflows; global route alone with met3 at 0.0 on its repaired database: no overflow
16n,16_eco_rounds_tree_and_narrow_route.rst,flat (base netlist),detailed route,,,2264.12 x 1425.28,,-1.73,-34.31,0.09,0,,"cts to grt 22 and detailed route 203 at 10 threads, stopped","narrowed revision on commit 26746a0 (third clock tree, met3 0.0) from 15n2 placement; clk_core 2.724 to 3.191 ns at placement; 6610 diodes and 390 jumpers at global route; slack is the global-route estimate after the antenna step; detours at the gaps' mouths; detailed route stopped after pass 11 with 2483 violations, still converging"
15e3,16_eco_rounds_tree_and_narrow_route.rst,flat,ECO detailed route,,,2264.12 x 1509.60,,-0.126,-0.25,0.05,,,"repair 2 and route 82 at 6 threads; antenna step stopped after 65","second ECO round on 15e, sizing and pin swaps only, setup margin 0.40 ns, slew margin 20%; 228 cells; flow timing at sign-off RC on the routed database before the antenna step; 8 slew and 1 capacitance pins; no final database, no sign-off"
17,17_third_tree_routed.rst,flat,detailed route,,,2264.12 x 1509.60,,-0.29,-1.32,0.06,0,0,"cts and repair 3, grt 5, detailed route 172 and antenna round 51 at 10 threads","commit 5d261ae from run 15's placed database (stamps matched); third clock tree: clk_core 2.689 to 3.203 ns routed (skew 0.514), clk_cfg 2.453 to 2.799; 5818 diodes and 392 jumpers at global route, 260 in the antenna round, 7 antenna nets left; flow timing at sign-off RC; 191 slew and 15 capacitance pins"
17e,17_third_tree_routed.rst,flat,GDS,127297,0.823,2264.12 x 1509.60,43.35,-0.013,-0.013,0.059,0,0,"ECO round 1: repair 3, route 18, antenna step 12 at 10 threads; final 3 at 14; sign-off at -j 12","run 17 after the first ECO round (25 cells, 72 nets); second round stopped at its start; sign-off figures; 25 slew and 3 capacitance pins at ss; no antenna net; make checks pass but for the pending rows of the clock targets, which now pass"
17n,17_third_tree_routed.rst,flat (base netlist),detailed route,,,2264.12 x 1425.28,,0.00,0.00,0.10,0,,"grt 7 and second repair 3, detailed route 172 at 5 threads, stopped","narrowed revision on commit 3e1a0b0 from run 16n's repaired database: no channel region adjustment (-3.85 ns before repair against -7.57), second timing repair after the antenna step (-0.34 to 0.00); slack is the global-route estimate; detailed route 149412, 127718, 123918 violations after passes 0 to 2 (met1 shorts 89500 after pass 0, against 59563 with the region), stopped"
18,18_macro_output_buffer_and_narrow_density.rst,flat,ECO,,,2264.12 x 1509.60,,,,,,,"ECO round 1 120 (repair, route and antenna step) and round 2 route stopped after 180 at 10 threads","make's ECO stage on commit 520be0c from run 17's route: a buf_4 beside u_res_buf.u_bank_q dout1[4] (36.58 fF against 27.56); round 1 26 cells and 150 nets, then 2 setup endpoints and 50 slew and capacitance pins at sign-off RC; round 2 205 cells resized and 1257 nets; round 2 stopped in its first route with 1 marker left (pass 48, stubborn tiles); no final database"
18n,18_macro_output_buffer_and_narrow_density.rst,flat (base netlist),global route,,,2264.12 x 1425.28,,,,,323,,"gpl 42, tree and repair 5, grt 5 at 5 threads","narrowed revision on commit 4aa29a2: density 0.55 and the channel region again; channel 49.0% and columns 39 to 46% at placement; overflow 323 (met4 164) at the residual banks' channel edges and the columns' mouths; global route alone without the region 232 overflows and -9.14 ns before repair"
18n2,18_macro_output_buffer_and_narrow_density.rst,flat (base netlist),global route,,,2264.12 x 1425.28,,0.00,0.00,0.10,0,,"gpl 40, tree and repair 4, grt 7, second repair 3, detailed route stopped after 72 in pass 0 at 5 threads","narrowed revision at density 0.575 with the channel region: channel 50.4% and columns 28 to 36% at placement; clk_core 2.917 to 3.294 ns at placement; -9.25 ns before repair; 6756 diodes and 403 jumpers; slack is the global-route estimate after the second repair"
19,19_long_net_buffers.rst,flat,ECO detailed route,,,2264.12 x 1509.60,,,,,,,"repair and first route 18.7 at 6 threads; lost in the antenna step","make's ECO stage on commit 92f628d from run 18's round-1 database, round 2 only: three buf_4 halfway along the long nets, 9 cells resized and one pin swap (+0.115 ns on the resizer's estimate), 12 cells and 74 nets; first route to 0 markers; 2 antenna nets; lost with the machine before its second route ended; no timing after the round"
19n,19_long_net_buffers.rst,flat (base netlist),detailed route,,,2264.12 x 1425.28,,,,,,,"pin access 3.7 at 9 threads; lost after about 60","narrowed revision's detailed route again from run 18n2's global route on commit 94f0dcb, markers every fourth pass; lost with the machine; no count kept"
21b,21_mouth_blockages_and_clock_layers.rst,flat,global route,,,2264.12 x 1509.60,,-6.94,-286.81,0.10,0,,"gpl to grt about 46 at 3 threads beside 21n","trial, not committed: run 20's flow with soft placement blockages at the four gap mouths; no overflow, but 6.10 m of wire against 5.81 m and -6.94 ns before repair against -1.09 ns (0.00 after the second repair); rejected"
21n,21_mouth_blockages_and_clock_layers.rst,flat (base netlist),global route,,,2264.12 x 1425.28,,,,,1460,,"gpl to grt about 51 at 3 threads beside 21b","trial, not committed: the narrowed revision with the same mouth blockages; overflow 1460 against run 20's 540; 6.43 m of wire; rejected"
21c,21_mouth_blockages_and_clock_layers.rst,flat (base netlist),global route,,,2264.12 x 1425.28,,,,,253,,"global route alone 6 at 3 threads, twice side by side","trial, not committed: global routing alone on run 20's narrowed repaired database with clocks allowed on met2 to met4: overflow 253 (met1 26, met2 90, met3 86, met4 51) against 540 with met3 to met4; no timing"
20,20_make_signoff_from_empty.rst,flat,GDS,128438,0.833,2264.12 x 1509.60,43.90,0.009,0.00,-0.098,0,0,"make signoff from empty at 8 threads: synthesis 2, floorplan to power grid 0.3, gpl 29, stitch and dpl 1, cts 2.5, repair 1, grt 6, detailed route 112 and antenna round 56, ECO 75 (three rounds), final, GDS and timing 5; sign-off 25.5 at -j 10","make signoff on commit 92f628d from an empty build folder; ECO 30 cells in three rounds; flow check at sign-off RC setup and hold met, 6 slew and 1 capacitance pins; sign-off on 93dec2f: SIGNOFF FAIL, 26 pass, slack (hold -0.098 ns at ff on cfg_wdata[0] paths) and clocks (clock slew at tt) fail, electrical open; make measure fails on insertion and skew of both clocks (clk_core 3.067 to 4.099 ns)"
20n,20_make_signoff_from_empty.rst,flat (base netlist),global route,,,2264.12 x 1425.28,,,,,540,,"gpl 42, cts and repair 4, grt 5 at 7 threads beside the base","narrowed revision in make signoff on commit 92f628d: global routing overflowed by 540 (met3 197, met4 198) along the lower SRAM row's channel edge; make stopped it; a second placement at 5 threads was equal to the byte"
22,22_clock_tree_eco.rst,flat,GDS,128426,0.834,2264.12 x 1509.60,43.91,0.227,0.00,0.030,0,0,"ECO rounds 4 to 9 at 8 threads: 18, 40, 48, 4, 8, 11 (129 in all) after run 20's rounds 1 to 3; final, GDS and check 3; sign-off 30 at -j 14","run 20's route through ECO_FIRST_ROUND=4 on commit bef6859: clock tree rounds (1 cell moved, 11 twins, 53 delay cells out, 5 in, 1 leaf driven anew, 6 repeaters), clocks on met2 to met4 from round 4, timing check by corner from round 8, 3 SRAM output buffers in round 9; make measure: clk_cfg 2.967 to 3.110 ns (met), clk_core 2.913 to 4.008 ns (missed); sign-off on commit 45fdca6: SIGNOFF PASS, 29 passed; WNS and hold are sign-off's"
22t1,22_clock_tree_eco.rst,flat,ECO detailed route,,,2264.12 x 1509.60,,,,,,0,rounds 4 and 5 about 20 and 40 at 8 threads,"trial, not kept: clock rounds routed with clocks on met3 and met4 only; a merged clock net detoured from 1,079 to 2,580 um through the strip under RES0 and clk_core reached 4.428 ns"
22t2,22_clock_tree_eco.rst,flat,ECO detailed route,,,2264.12 x 1509.60,,,,,,0,rounds about 15 and 12 at 8 threads,"trial, not kept: a second tree round (a third root inverter on the clk_core port net, every register 0.2 ns later) and a second balance round (212 delay cells out, 914 registers after 3.5 ns against 82)"
22n,22_clock_tree_eco.rst,flat (base netlist),detailed route,,,2264.12 x 1425.28,,0.00,0.00,0.09,0,,"gpl 41, dpl, cts and repair 4, grt and second repair 8 at 7 threads; detailed route stopped after 82 in pass 3","narrowed revision on commit b68b3c8: routability-driven placement at density 0.575, clocks on met2 to met4 at global route; no overflow, 6,154,634 um; -2.54 ns before repair; detailed route passes 0 to 2 left 111,200, 78,501 and 73,325 markers; stopped; slack is the global-route estimate after the second repair"
23,23_late_clock_branches.rst,flat,GDS,128430,0.834,2264.12 x 1509.60,43.92,0.181,0.00,0.047,0,0,"ECO round 10 17 at 8 threads (rounds 11 and 12 had nothing to mend) after run 22's rounds 1 to 9; final, GDS and check 3; checks, views and pre-check 6; sign-off 24 at -j 8 beside the narrowed route","run 22's round 9 through ECO_FIRST_ROUND=10 on commit b94ff7d: a lone macro clock leaf fed from above, 1 twin for late loads, 3 repeaters halfway, 1 diode moved; make measure: clk_core 2.913 to 3.493 ns (skew 0.580), clk_cfg 2.967 to 3.110 ns, all targets met; sign-off on commit b94ff7d: SIGNOFF PASS, 29 passed; WNS and hold are sign-off's"
23t1,23_late_clock_branches.rst,flat,ECO detailed route,,,2264.12 x 1509.60,,,,,,0,round 10 about 24 at 8 threads,"trial, not kept: a twin of clk_core_level1_1724 for CORR3's clk0 and its repeater halfway; the twin's wire went round the gap (1,667 um), clk0 at 4.073 ns, 32 pins after 3.5 ns"
23t2,23_late_clock_branches.rst,flat,ECO detailed route,,,2264.12 x 1509.60,,,,,,0,"round 10 about 8, then 18, at 8 threads","trial, not kept: clk0 fed through a clkinv_16 and old diodes taken out; repair_antennas stopped with signal 11 (a new diode's name already used); rerun with diodes moved: clk0 at 2.854 ns, 24 pins at 3.50 to 3.54 ns, skew 0.687"
23v,23_late_clock_branches.rst,flat,ECO detailed route,,,2264.12 x 1509.60,,,,,,0,ECO rounds 8 to 12 38 at 8 threads beside the narrowed route,"repeat of rounds 8 to 12 from round 7's database on commit b94ff7d in a folder of its own: 8_eco_10 equal to run 23's in every instance, connection and wire length, SPEF equal but its date, same violator counts"
23n,23_late_clock_branches.rst,flat (base netlist),detailed route,,,2264.12 x 1425.28,,,,,0,,"first detailed route 293 at 7 threads (pass 39 clean); antenna round and second route stopped after 41","narrowed revision's detailed route by make from run 22n's global route: first route clean, 4,720,892 um; antenna check 167 nets, 449 diodes; second route 27,664 to 6,171 markers in four passes, stopped; tail markers at CORR3's south-east corner, 20 um above the east pin column"
24g,24_clock_rounds_at_global_route.rst,flat,global route and detailed route,,,2264.12 x 1509.60,,,,,,,"three arrival reads, a few minutes each at 2 threads","clock arrivals of run 20's tree at ss, 10,914 clk_core pins: placement estimate 2.487 to 2.974 ns, global-route estimate 2.928 to 4.227 ns, routed and extracted at sign-off's RC 3.068 to 4.099 ns; the route 0.607 ns after the placement estimate and 0.148 ns after the global-route estimate on average (sd 0.084 and 0.051 ns)"
24c,24_clock_rounds_at_global_route.rst,flat,detailed route,128145,0.833,2264.12 x 1509.60,43.94,-0.47,-1.25,0.05,0,0,"clock rounds 2 and repair 2 at 4 to 5 threads; detailed route 194 at 5 threads (first route 125, antenna round and second route 69) beside runs 24n and 24b","trial on run 20's global route with scripts outside the repository (the steps that became flow/grt_clock.tcl and flow/grt_repair.tcl in 9fbcf35): clock rounds aiming at 3.25 ns, routed without ECO: make measure's script passes every target, clk_core 2.860 to 3.376 ns (skew 0.517), clk_cfg 2.860 to 3.059 ns; slack is the flow's check by corner at sign-off's RC on the routed database, 7 setup endpoints, 94 slew and 14 capacitance pins at ss; cells and area from make measure's script on the first route"
24n,24_clock_rounds_at_global_route.rst,flat (base netlist),ECO round 1,,,2264.12 x 1425.28,,-0.79,-9.78,0.02,,0,"antenna round and second route 69 at 8 threads (DRT_FROM_CHECKPOINT=1, commit d044a0e); ECO from 19:07 at 10 threads, round 1's route stopped after pass 49 (11 markers)","narrowed revision's detailed route resumed at its antenna round: 449 diodes, second route 5,655 to 0 markers in 42 passes, 4,725,261 um, 6 nets still over the antenna ratio; ECO's first attempt stopped at the joint timing check (fixed in 5ce8c34); slack is that check on the route, with 620 slew and capacitance pins (447 on diodes)"
24p,24_clock_rounds_at_global_route.rst,flat,global placement,,,2264.12 x 1509.60,,0.00,0.00,,,,25.8 at 6 threads,"global placement alone on the CI clone's database of commit 81b5290, log lines timed: the two timing-driven iterations took 24.8 minutes (repair_design and the resizer's rework of the buffering)"
24ci,24_clock_rounds_at_global_route.rst,flat,CI,,,2264.12 x 1509.60,,,,,,,9.4 (564 s),".ci/run on a clean clone of commit 4f63f60 with an empty HOME, CI placed by wire length (GPL_TIMING_DRIVEN=0): pass; against 35.2 minutes on 81b5290"
24b,24_clock_rounds_at_global_route.rst,flat,detailed route,,,2264.12 x 1509.60,,0.00,0.00,0.10,0,,"synthesis 1, floorplan to power grid 1, gpl 23, stitch and dpl 1, cts 2, repair 1, grt 4, clock rounds 1.5, repair 2.4 at 5 threads; first detailed route 125 (clean), antenna round (87 nets, 194 diodes) stopped in its second route","make route from an empty build folder on commit 9fbcf35: first layout of the canonical netlist; at global route clk_core 2.651 to 3.080 ns before the clock rounds and 2.725 to 3.292 ns after them (the balance window's fixed lower edge added 36 delay cells; fixed in 2d9f0d8 and 3ff0800, which leave 2.651 to 3.248 ns on the same database); first route read by make measure's script: clk_core 2.797 to 3.494 ns, skew 0.697 ns (missed), clk_cfg 2.944 to 3.051 ns, utilization 43.57%; slack is the global-route estimate after the repair"
25t,25_balance_after_repeat.rst,flat,global route,,,2264.12 x 1509.60,,,,,,,about 2.5 each at 3 threads,"scratch runs of flow/grt_clock.tcl on run 24b's and run 20's 7_grt_antennas.odb: with the balance rounds after the repeat and late rounds, five of them, clk_core 2.752 to 3.228 ns (skew 0.476 ns) and 2.771 to 3.238 ns; three balance rounds 2.752 to 3.321 ns; a window of 0.40 ns 2.852 to 3.302 ns; larger delay cells never chosen; became commit 62a86f4"
25b,25_balance_after_repeat.rst,flat,ECO round 1,127437,0.827,2264.12 x 1509.60,43.56,-0.41,-1.78,0.04,0,0,"grt 3.3, clock rounds 2.6, repair 1.9 at 8 threads; detailed route 129 (first route 83, antenna round 46); ECO round 1 from 01:07, its second route stopped after 107","make route on commit 62a86f4 from run 24b's build folder, redone from the global route: clk_core 2.752 to 3.228 ns at global route; first route read by make measure's script: clk_core 2.797 to 3.434 ns (skew 0.637), clk_cfg 2.713 to 3.064 ns, utilization 43.56% (cells and area from the same read); after the antenna round (95 nets, 199 diodes) clk_core 2.807 to 3.416 ns (skew 0.609 ns, missed), clk_cfg 2.712 to 3.063 ns; slack is the ECO's joint check at sign-off's RC; ECO round 1's antenna round (13 nets, 48 diodes) left one met1 short from pass 33 to pass 51, not saved"
25n,25_balance_after_repeat.rst,flat (base netlist),detailed route,,,2264.12 x 1425.28,,0.00,0.00,0.05,0,,"gpl 34, dpl 0.3, cts 2.3, repair 1.1, grt 13.3, clock rounds 2.9, repair 2.2 at 7 threads; detailed route stopped in pass 9 after 160","narrowed revision by make on commit 62a86f4 from an empty folder: clk_core 2.755 to 3.250 ns, clk_cfg 2.533 to 2.990 ns at global route; slack the global-route estimate after repair; route markers 136,873 after pass 0, 15,921 after pass 6, 13,219 in pass 8's report, 10,164 of them under CORR2's west end (band filled to 77 to 96%)"
25p,25_balance_after_repeat.rst,flat (base netlist),global route,,,2264.12 x 1425.28,,,,,153,,"scratch placement 35 at 7 threads; by make on a0a21ea placement 35, dpl to repair 4, grt 3.1 at 7 threads","narrowed placement with partial blockages at 50% in a band 100 um deep under the upper macros during global placement: band under CORR2 28 to 44% full against 68 to 76% (50 um tiles, y 900 to 950 um), gpl worst slack -0.58 ns against -1.39 ns; global routing overflowed by 153 (met3 139, met4 9, met2 5); reverted in 512908c"
26b,26_stubborn_corner_and_narrow_density.rst,flat,ECO round 1,,,2264.12 x 1509.60,,-0.02,-0.02,0.04,,2,"ECO round 1 97 at 8 threads (first route 17, antenna route 22 passes, two retries 38), stopped in round 2's repair","make route on commit f0b0749 from run 25b's routed database: ECO round 1 changed 20 cells (97 nets), first route clean after pass 13, antenna step 13 nets and 48 diodes, one met1 short at RES1's lower east corner from pass 19; two retries that destroyed the marker nets' wires left two shorts there; after round 1 one setup endpoint at -0.02 ns (10 at -0.41 ns before), hold +0.04 ns, 2 slew pins, 2 antenna nets (joint check at sign-off's RC)"
26c,26_stubborn_corner_and_narrow_density.rst,flat,ECO round 1,,,2264.12 x 1509.60,,,,,,3,"ECO round 1 stopped after 77 at 8 threads (repair 2, first route 17, antenna route 16 passes 31, first retry 16, second retry stopped in pass 3)","make route on commit 053379f: the same round 1 to pass 16 of its antenna route (two shorts at RES1's lower east corner); the first retry with met1 and met2 obstructions over the markers left three shorts inside the obstructed box; stopped"
26s,26_stubborn_corner_and_narrow_density.rst,flat,ECO round 1,,,2264.12 x 1509.60,,,,,,,"scratch sessions: two routes of the antenna step at 4 threads from run 26c's 8_eco_1_before_antennas.odb (30, clean; the other stopped after 27); three retries on run 26b's 8_eco_1.odb (67 and 55 at 4 threads, 36 at 8)","ECO round 1's antenna step (13 nets, 48 diodes) in scratch sessions: with met1 and met2 obstructed over the SRAMs' whole outlines 788 markers after pass 0 and 286 after pass 7 (242 of pass 4's 329 against the obstructions), stopped; without them 476 after pass 0 and none after pass 7 (30 minutes); retries in a session of their own on run 26b's round-1 database: with met1 and met2 obstructed over its two shorts one marker after 16 passes, a spacing to the obstruction itself; flow/eco_retry.tcl of 876b26f (met1 obstructed) three after 16 passes, two of them met2 shorts beside the spot; flow/eco_retry.tcl of 6319d8b (met1 and met2 obstructed) at 8 threads: three markers left within 5 um of the spot after 16 passes, 36 minutes"
26n,26_stubborn_corner_and_narrow_density.rst,flat (base netlist),detailed route,,,2264.12 x 1425.28,,0.00,0.00,0.10,0,728,"gpl 36, dpl 0.3, cts 2.4, repair 1.2, grt 5.6, clock rounds 2.8, repair 2.1 at 7 threads; first detailed route 204 (clean after pass 35), antenna round (170 nets, 412 diodes) stopped after 79 at 728 markers after pass 10","narrowed revision by make on commit d2c6e69 (routability target density capped at 0.62, half density in a corner under CORR2's west end and CORR3's east end) from the base's stitched database: no overflow, 6,161,665 um, 2 diodes at global route (179 in run 25n); clk_core 2.744 to 3.239 ns, clk_cfg 2.770 to 3.232 ns at global route; slack the global-route estimate after repair; route markers 113,866 after pass 0, 15,059 after pass 4, 3,140 after pass 8 (run 25n 13,219); first route clean after pass 35, 4,727,218 um (run 23n 4 h 53 min)"
27,27_rtl_repairs_and_new_layout.rst,flat,detailed route,,,2264.12 x 1509.60,,0.00,0.00,0.10,0,426,"synthesis to power grid 1.7, gpl 31, stitch and dpl 0.7, cts 2.6, repair 0.9, grt 5.7, clock rounds 2.7, repair 1.7 at 12 threads; first detailed route stopped after 214 in pass 16","make signoff SIGNOFF_THREADS=12 from an empty folder on commit fe1325f (RTL mends): no overflow, 5,882 diodes and 377 jumpers at global route, clk_core 2.704 to 3.152 ns and clk_cfg 2.719 to 3.021 ns at global route; first route 95,958 markers after pass 0, 426 after pass 15, tail in one tile below RES1; stopped, no final database"
27t,27_rtl_repairs_and_new_layout.rst,flat,global route and detailed route,,,2264.12 x 1509.60,,,,,,,six scratch global routes about 7 to 12 each at 3 threads (four side by side); detailed route repeat 36 at 8 threads,"scratch on run 27's 6_repair.odb: antenna repair with one iteration (4,116 diodes, 96 nets left), margin 10% (2,957 diodes), no margin (911 nets over the ratio, 2,270 diodes), diodes only (6,522), jumpers only (740 nets left); check_antennas before the repair (net8485 met4 side-area ratio 3,486 against 2,956); run 27's detailed route at 8 threads in a copy of its folder on commit 9eac9d4: same markers after passes 0 and 1, stopped"
27ci,27_rtl_repairs_and_new_layout.rst,flat,CI,,,2264.12 x 1509.60,,,,,,,13.3 (797 s) pinned to 3 cores,".ci/run on a clean clone of commit 9eac9d4 with an empty HOME beside run 27: pass (bench 16 of 16, lines 100% and branches 98.6%, mutants 30 of 30 and 17 of 20, crossings 48 flops pass)"
28p,28_read_face_bands.rst,flat,global route,129301,,2264.12 x 1509.60,,0.00,0.00,0.10,0,,"two placements side by side from run 27's power grid: band at 50% at 8 threads (gpl about 40, stopped in its global route's repair), band at 70% at 6 threads (gpl 32, stitch to repair 4, grt 5.7, clock rounds 2.8, repair 2.3)","bands along the residual banks' read faces during global placement, judged by make guide-coverage: densest met1 tile below RES1 34.5 (run 27) to 23.5 (50%) and 25.1 (70%); wire length 5,773,995 / 6,001,882 / 5,876,488 um; setup before the global route's repair -2.09 / -2.90 / -1.66 ns; 70% kept (commit d45992a): no overflow, 6,680 diodes and 376 jumpers, clk_core 2.762 to 3.250 ns, clk_cfg 2.803 to 3.133 ns"
28,28_read_face_bands.rst,flat,detailed route,129301,,2264.12 x 1509.60,,0.00,0.00,0.10,0,63,"first detailed route stopped after 259 in pass 27 at 12 threads","make route on commit d45992a from run 28p's global route (band at 70%): 96,600 markers after pass 0, 2,312 after pass 8, 387 after pass 12, 213 after pass 16, 63 after pass 26; RES1's read face clear from pass 12, tail at RES1's lower east corner by the gap to CORR3 (82 of 83 markers after pass 24); stopped, no database"
28n,28_read_face_bands.rst,flat (base netlist),detailed route,,,2264.12 x 1425.28,,-0.65,-24.94,0.09,0,,"gpl, dpl, cts, repair and grt at 3 threads beside run 28 (64 to global route); detailed route stopped in pass 3","narrowed revision from run 28's stitched database on commit d45992a: no overflow (53.00%), 6,162 diodes at global route, clk_core 2.679 to 3.241 ns, clk_cfg 2.775 to 2.998 ns; setup -0.65 ns after the global route's repair; first route 121,566, 87,735 and 81,116 markers after passes 0 to 2"
28ci,28_read_face_bands.rst,flat,CI,,,2264.12 x 1509.60,,,,,,,14.5 each pinned to 3 cores,".ci/run on clean clones of commits 655ff2e (bands at 50%) and d45992a (bands at 70%) with an empty HOME beside the layout runs: pass both times (bench 16 of 16, 241.9 cycles a symbol, turnaround 67, lines 100% and branches 98.6%, mutants 30 of 30 and 17 of 20, crossings 48 flops pass)"
29,29_gap_blockages_and_bounded_route.rst,flat,GDS,129608,0.844,2264.12 x 1509.60,44.47,0.069,0.00,0.081,0,0,"gpl 31 at 6 threads, stitch to repair 4, grt with its repair and clock rounds 10; detailed route stage 127 at 11 threads (first route 97 to pass 24, retry 9, antenna round 20); ECO 58 at 11 threads (rounds 1 and 2 mended, the rest found nothing); final, GDS and timing 7; checks, views and sign-off 30 at -j 10; final again with the tap mend 4, checks, views and sign-off 28 at -j 12","make on commit 753a003 from run 28's power grid (placement with the partial blockages over the gaps and across their mouths), the final stage of commit ca77e5b: first route 1 marker after pass 24 (retry cleared it), antenna round clean after pass 11 (250 diodes); first final: SIGNOFF FAIL, 28 passed, placement failed on taps (17 cells over 15 um, 21 taps moved after the clock rounds freed them); with the tap mend (7 taps) SIGNOFF PASS, 29 passed; make measure: utilization 44.47% over the band (6,466 diodes), clk_core 2.763 to 3.238 ns (skew 0.475), clk_cfg 2.677 to 3.022 ns (skew 0.345); WNS and hold are sign-off's"
29b,29_gap_blockages_and_bounded_route.rst,flat,ECO round,,,2264.12 x 1509.60,,,,,,1,"diode round's repair 3 and route 30 at 8 threads, its antenna step stopped with signal 11; rerun of that step at 12 threads stopped in its route","trial, not kept: a thirteenth ECO round on run 29's ECO database in a copy of the build folder took out 5,063 diodes of the 1,102 nets that met the antenna rule without theirs and routed those nets again (26,835 markers after pass 0, 1 after pass 12); on the new routes 402 nets were over the ratio and got 1,688 diodes, so the utilization would stay near 44.03%"
29n,29_gap_blockages_and_bounded_route.rst,flat (base netlist),detailed route,,,2264.12 x 1425.28,,-1.49,-171.43,0.09,0,,"gpl, dpl, cts, repair and grt at 4 threads beside run 29 (78 to global route); detailed route 2 passes in 2 h 10 min at 4 threads, stopped","narrowed revision from run 29's stitched database on commit 753a003: no overflow (51.24%), -10.93 ns before the global route's repair and -1.49 ns after it at the correlation input's skid registers, 5,504 diodes, clk_core 2.758 to 3.250 ns (skew 0.493), clk_cfg 2.998 to 3.216 ns; first route 116,477 and 82,896 markers after passes 0 and 1"
29ci,29_gap_blockages_and_bounded_route.rst,flat,CI,,,2264.12 x 1509.60,,,,,,,15.0 (900 s) pinned to 3 cores,".ci/run on a clean clone of commit 7761940 (the tree of 753a003) with an empty HOME beside run 29's placement: pass (bench 16 of 16, 241.9 cycles a symbol, turnaround 67, coverage 3 of 3 items, mutants with the three known survivors, crossings 48 flops pass)"
30,30_diodes_and_narrow_global_route.rst,flat,GDS,125436,0.834,2264.12 x 1509.60,43.94,0.043,0.00,-0.037,0,0,"grt with its repair and clock rounds 10 at 8 threads; detailed route stage 121 at 11 threads (first route 95 to pass 22, antenna round 26); ECO 113 at 11 threads (rounds 1, 2, 5, 6 and 8 routed); ECO round 13 tried twice and stopped; final, GDS and timing 4 at 12 threads; checks, views and sign-off side by side at -j 10","make on commit 3cd1a63 from run 29's repaired placement (antenna repair at global route without a margin: 2,314 diodes; taps stay locked), final stage of commit 1393194 with the diode edit (1,623 of 3,895 diodes out of 728 nets, wires kept with li1 pin rectangles): SIGNOFF FAIL, 27 passed, parasitics (398 nets with no or partial parasitics) and slack (34 hold misses at ff) failed, setup +0.043 ns, DRC and LVS pass; make measure: utilization 43.94%, clk_core 2.588 to 3.304 ns (skew 0.717, over 0.6), clk_cfg 2.667 to 2.957 ns; hold figure is sign-off's at ff"
30d,30_diodes_and_narrow_global_route.rst,flat,scratch,,,2264.12 x 1509.60,,,,,,,incremental detailed routes 8 to 10 at 4 threads; power recovery 10 at 2 threads,"scratch on run 30's databases: check_antennas with each net's diodes disconnected on the route before its antenna round (553 of 819 nets, 1,568 of 2,314 diodes need none); diode cells removed alone: 2,126 li1 minimum-area markers after pass 0, not mended; with each diode's li1 pin rectangle added to the wire on 8_route.odb: 1,478 of 3,650 diodes out of 691 nets, no marker after pass 0, the same 23 nets over the ratio; repair_timing -recover_power 100 on the global route: -7,322 um2 but 10,326 lines of slew and capacitance violators, +873 um2 after repair_design; not used"
30f,30_diodes_and_narrow_global_route.rst,flat,GDS,127059,0.838,2264.12 x 1509.60,44.15,0.044,0.00,0.020,0,0,"final, GDS and timing 3 at 5 threads; measure 3; sign-off at -j 5 beside run 30's","final stage of commit 00dda72 (without the diode edit) on run 30's ECO database, in a second worktree with run 30's route and ECO databases and unchanged stamps: SIGNOFF PASS, 30 passed (setup +0.044 ns, hold +0.020 ns); make measure: utilization 44.15% over the band, clk_core 2.885 to 3.484 ns (skew 0.599), clk_cfg 2.667 to 3.002 ns (skew 0.335); other own checks and views not run"
30n,30_diodes_and_narrow_global_route.rst,flat (base netlist),global route,,0.836,2264.12 x 1425.28,48.97,-1.41,-170.21,0.09,0,,grt with its repair and clock rounds 17 at 4 threads beside run 30,"narrowed revision's global route stage on commit 3cd1a63 from run 29n's repaired placement: first route as run 29n (-10.93 ns before repair), 2,456 diodes without the antenna margin"
30n2,30_diodes_and_narrow_global_route.rst,flat (base netlist),detailed route,,0.834,2264.12 x 1425.28,48.84,-0.35,-16.91,0.10,0,,"grt with its repair and clock rounds 17 at 4 threads; detailed route 2 passes in about 85 at 4 threads, stopped","narrowed revision on commit f851793 (first global route -resistance_aware) from run 29n's repaired placement: 6,143,780 um of wire, 50.53% of the resources, -2.07 ns before the repair, -6.33 ns after the first repair's incremental route (a two-pin net of 0.474 pF beside RES1), -0.35 ns after the stage; 2,370 diodes; first route 114,542 and 80,103 markers after passes 0 and 1"
30ci,30_diodes_and_narrow_global_route.rst,flat,CI,,,2264.12 x 1509.60,,,,,,,15.9 (951 s) pinned to 3 cores,".ci/run on a clean clone of commit b3bd52b with an empty HOME beside run 30's ECO: pass (bench 16 of 16, 241.9 cycles a symbol, turnaround 67, coverage, mutants, crossings, early sign-off, narrowed floorplan and pin comparison)"
