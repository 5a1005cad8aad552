run,date,commit,level,stage,cells,area_um2,util_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
top-001,2026-12-20,de84fa3,top,pdn,,,,,,,,,"grid over the lane row; M6 straps start above the row, lanes fed from M7"
top-002,2026-12-20,cea4f7d,top,place,34519,123431.2,47.0,-84.3,-1486.1,0.7,,,"first placement; provisional lane view had a 200 ps setup on core_rst_n; area includes macros"
top-003,2026-12-20,cea4f7d,top,place,34066,123493.2,47.0,24.3,0.0,3.2,0,,"core_rst_n asynchronous in the lane view; all ends met; area includes macros"
top-004,2026-12-20,ab1755e,top,pdn,,,,,,,,,"static drop 1.14% VDD, 1.40% VSS with six bump rows per rail and M5 at 5.4 um"
top-005,2026-12-20,078cd27,top,place,34980,123997.5,47.2,49.0,0.0,3.8,,,"scan chains 64-67 stitched; early sign-off constrained 12 of 12; area includes macros"
top-006,2026-12-20,eadc844,top,place,35194,124024.4,47.2,30.6,0.0,5.0,0,,"scan ports buffered, PHY port nets bare; global route 0 overflow, M6 band at most 95 of 520 tracks; area includes macros"
lane-001,2026-12-20,cda9016,lane,place,46257,8353.2,65.7,43.3,0.0,8.0,,,"first full-size placement; rx capture against an ideal edge, scan_in into other domains and the TX window missed"
lane-002,2026-12-20,c02638f,lane,place,45900,8288.9,65.2,48.2,0.0,7.4,,,"constraints settled; tx_fclk -2.6 ps waits for the tree; early sign-off sdc needs port entries"
top-007,2026-12-20,8f04fdf,top,place,36452,124156.1,47.3,-44.7,-2251.2,-1.6,,,"lane view at its port budgets; up_* registers of lane 0 at the centre, bc_* trunk 473 ps against 450; fail-log regions tried, -1776 ps, removed"
top-008,2026-12-20,8f04fdf,top,groute,,,,-89.8,-16779.4,,,,"trial global route and repair of top-007; bc_* trunk 540 ps against the lane's 450"
lane-003,2026-12-20,37410fb,lane,place,35112,6694.4,61.7,71.2,0.0,9.6,,,"BINS_PER_PIN 1; outline 123.12 x 92.34 um for 62%; clk_wd chain no longer ends on a synchronizer stage"
top-009,2026-12-20,bd43870,top,place,34970,108637.9,44.4,-0.2,-22.3,-2.5,0,,"lane outline 123.12 x 92.34, die 1081 x 230; lane view at its port budgets; trial global route -62.3 ps, bc_* trunk 483 ps; drop 1.21%/1.37%"
lane-004,2026-12-20,78cb164,lane,finish,39087,7014,64.3,60.0,0.0,-9.5,0,0,"first routed lane; TX pins rebuilt and tx_fclk chain rebalanced on extracted wires, TX setup/hold 20.0/20.6 ps at SS; rx_clk 264 ps at capture flops; hold on extracted wires not yet repaired; area and cells without fill"
top-010,2026-12-20,8de6992,top,finish,75856,,,5.0,0.0,4.0,0,0,"first routed top on the lane's views; extracted figures without fill; sign-off timing against the lane's later views: setup -13.1 ps on bc_data to lane 0, TX window hold -6.0 ps"
top-011,2026-12-20,8de6992,top,finish,76156,,,15.1,0.0,-6.1,0,0,"lane's second views; hold miss is the TX window from the lane view's tx_fclk offset; flat timing: func setup -126.4 ps (scan_out), FF hold -7.7 ps (bc_* in lane 4)"
lane-005,2026-12-20,92930ab,lane,finish,40097,7254,66.5,5.5,0.0,6.4,0,0,"scan_out at its chain clock, shift inputs from 500 ps; eco hold repair on extracted wires, 592 buffers; whole sign-off: timing, routing, DRC, LVS and equivalence pass, crossings unlisted, static drop 7.1%; sign-off slacks, cells and area without fill"
lane-006,2026-12-20,5856a42,lane,finish,40721,7298,66.9,12.6,0.0,5.8,0,0,"RTL of 7d7b406; eco hold repair 591 buffers, TX 10.9/10.1 ps at SS in the skew report; sign-off logic, layout, decks and timing: crossings listed and passing, static drop 7.2% open, utilization 66.9% over the 66% band; sign-off slacks, cells and area without fill"
ci-lane,2026-12-20,cb0d8a9,lane,finish,78942,,,44.4,0.0,8.0,,0,"clean-checkout integration run; cells with fill; flow gate, floorplan check, early sign-off and equivalence pass"
ci-top,2026-12-20,cb0d8a9,top,finish,488258,,,35.9,0.0,-36.7,,0,"clean-checkout integration run; cells with decap fill; hold misses of clk_core, the TX window and scan_clk listed; early sign-off passes"
lane-007,2026-12-20,7297d21,lane,finish,40665,,66.7,-22.6,-22.6,10.0,0,0,"two M6 strap pairs in the grown band, static drop 0.60%/0.65%; TX launch flops buffered from their scan hops, TX 18.5/17.4 ps at SS at the pins; scan_out[2] misses its new functional budget, which the flow did not time"
top-012,2026-12-20,c19bd0a,top,finish,63816,,,16.4,0.0,-6.5,0,0,"M6 straps in the PHY buffer strip and 4 um M9, static drop 1.29%/1.45%; finish report timed on its SPEF per corner; hold repair aims 35 ps further at the lanes; LVS and routing pass; shift hold -25.7 ps and TX shift output hold -375 ps under the views; cells without fill"
lane-008,2026-12-21,983ff78,lane,finish,39469,7241.2,66.7,19.8,0.0,8.0,0,0,"whole sign-off signoff-lane-3: OPEN on the tx_flush budget alone; static drop 0.69%/0.75%; gatesim 24 of 24 after the bench's stimulus fix; layout of b5f53e0, frozen RTL"
top-014,2026-12-21,851d764,top,finish,43690,,,-107.1,,1.7,0,,"lane-007 views; setup misses on the bc_* trunk to the end lanes (eco -85.9 ps, sign-off -107.1 ps), shift TX output hold -9.6 ps, static drop 2.37%/2.42%; whole sign-off signoff-top-2 FAIL (slack, gatesim bench fault; DRC and LVS clean); cells are placed instances"
lane-009,2026-12-21,dda113a,lane,finish,40411,7340.3,63.1,18.2,0.0,7.2,0,0,"outline 127.44 x 95.58 um for 62%; TX strip delayed behind the clk_wd mux in shift mode; whole sign-off signoff-lane-5 OPEN on the tx_flush budget alone, static drop 0.58%; signoff-lane-4 (f6aaf6b, before the delay) OPEN alike at 62.0%, +21.1/+8.0 ps"
top-015,2026-12-21,c54da92,top,finish,53068,7476.4,,5.9,0.0,3.1,0,0,"lane-009 views with the lane's SPEF; no repair_design after global route; ECO to a 10 ps margin; M7 pairs over the lanes and M8 at 5.4 um, static drop 1.21%/1.28%; whole sign-off signoff-top-3 FAIL on one slew (mended by the ECO of 69db690, top-fix-slack) and on stale pending rows; flat shift hold -26.6 ps at FF"
top-016,2026-12-21,381920c,top,finish,52269,7585.9,,1.8,0.0,3.1,0,0,"lanes' scan_clk pins 80 ps later (72e4ca6): flat shift hold at FF -26.6 to +6.1 ps; ECO setup repair with 20 ps more clk_core uncertainty: sign-off setup at func SS -8.1 to +1.8 ps (top-hold-slack, top-hold-slack2); cells are placed instances"
signoff-lane-6,2026-12-21,fa81a14,lane,signoff,40411,7340.3,63.1,18.2,0.0,7.2,0,0,"closure: make signoff from a clean clone, SIGNOFF PASS; static drop 0.54%/0.58%; layout of lane-009"
signoff-top-4,2026-12-21,fa81a14,top,signoff,52269,7585.9,46.6,1.8,0.0,3.1,0,0,"closure: make signoff from a clean clone, SIGNOFF PASS and every own check passes; static drop 1.21%/1.28%; layout of top-016; utilization with the SRAMs"
signoff-lane-7,2026-12-21,2190781,lane,signoff,40411,7340.3,63.1,18.2,0.0,7.2,0,0,"release 1.0: make signoff from a clean clone, SIGNOFF PASS; every figure as signoff-lane-6; static drop 0.54%/0.58%"
signoff-top-5,2026-12-21,2190781,top,signoff,52269,7585.9,46.6,1.8,0.0,3.1,0,0,"release 1.0: make signoff from a clean clone, SIGNOFF PASS and every own check passes; every figure as signoff-top-4 but bench wall time 23.9 s; hand-off of both levels in 65 s"
lane_eco1-eco1,2026-12-21,5260626,lane,eco1,40908,7399.1,63.6,14.6,0.0,7.1,0,0,"ECO 1 stage on the routed release lane: 497 cells added, 0 moved, 0 removed, 0 resized, 990 nets rerouted; flow slack +4.1 ps setup; chain 2 1,611 flops"
signoff-lane-8,2026-12-22,5260626,lane,signoff,40411,7340.3,63.1,18.2,0.0,7.2,0,0,"release 1.1 run: the release 1.0 lane rebuilt, SIGNOFF PASS, every figure as signoff-lane-7"
signoff-top-6,2026-12-22,5260626,top,signoff,52269,7585.9,46.6,1.8,0.0,3.1,0,0,"release 1.1 run: the release 1.0 top rebuilt, SIGNOFF PASS; bench wall time 11.9 s"
signoff-lane_eco1-1,2026-12-22,5260626,lane,signoff,40908,7399.1,63.6,14.6,0.0,7.1,0,0,"release 1.1 run: ECO lane SIGNOFF OPEN, 27 passed; open gatesim late_clocks seed 3 (release 1.0 defect, pending); frozen 497 added, 0 moved"
signoff-top_eco1-1,2026-12-22,5260626,top,signoff,52269,7585.9,46.6,1.8,0.0,3.1,0,4,"release 1.1 run: top with the ECO lane SIGNOFF FAIL on routing, 4 shorts on M5 with ECO lane wires (fixed in bbc9d37); open frozen (tool), levels, goals (tool)"
lane_eco1-eco1-2,2026-12-22,3b2a2a6,lane,eco1,40894,7399.8,63.6,16.8,0.0,7.0,0,0,"ECO 1 stage with the tx_room fix and the release abstract's gaps blocked: 483 cells added, 0 moved, 0 removed, 0 resized, 993 nets rerouted; flow slack +3.1 ps setup; chain 3 1,610 flops; final route check without blocks has no marker"
signoff-lane-9,2026-12-22,3b2a2a6,lane,signoff,40411,7340.3,63.1,18.2,0.0,7.2,0,0,"release 1.1 run: the release 1.0 lane rebuilt, SIGNOFF PASS, every figure as signoff-lane-7"
signoff-top-7,2026-12-22,3b2a2a6,top,signoff,52269,7585.9,46.6,1.8,0.0,3.1,0,0,"release 1.1 run: the release 1.0 top rebuilt, SIGNOFF PASS"
signoff-lane_eco1-2,2026-12-22,3b2a2a6,lane,signoff,40894,7399.8,63.6,16.8,0.0,7.0,0,0,"release 1.1 run: ECO lane SIGNOFF PASS, 28 passed; frozen 483 added, 0 moved, 0 removed, 993 nets rerouted; gatesim 24 of 24; late_clocks 200 of 200 random starts by hand"
signoff-top_eco1-2,2026-12-22,3b2a2a6,top,signoff,52269,7585.9,46.6,0.1,0.0,3.1,0,0,"release 1.1 run: top with the ECO lane SIGNOFF OPEN, 28 passed, routing passes; open frozen and goals (tool); setup +0.07 ps at func SS on lane 5 up_data[8], whose lane arc the ECO moved"
lane_eco1-arcs-1,2026-12-22,eeb7dbf,lane,eco1,,,,3.1,,10.8,,,"make eco-arcs on a rebuild of the ECO lane (layout scripts of 3b2a2a6, 483 cells added, 0 moved) against the release lane: FAIL; slow view up_data up to 12.34 ps (56 pins), stop_fail 5.20, up_kind and up_valid over 1 ps; typical 8.36; fast 8.91; every PHY pin within 0.52 ps; eco-arcs-case fails a 2 ps move as it must"
lane_eco1-hold-1,2026-12-22,dccaec7,lane,eco1,,,,,,,,9203,"scratch, not committed: output-register leaves left out of the clock joins and 975 output-arc nets (935 data, 40 clock path) held as special wires of their own shapes with the regular wire kept; the router reached 0 violations in its passes but its end check listed 9203 (9182 naming one net alone, cut shorts, most likely a held net's special vias on its own regular wire's) and extraction stopped on two nets touching another net's metal"
lane_eco1-hold-2,2026-12-22,006c6ac,lane,eco1,,,,-2.4,-2.4,10.5,,0,"scratch, not committed: output-register leaves left out of the clock joins and 1034 output-arc nets (939 data, 95 clock) rewritten as FIXED wires for each route; two held nets in markers beside a new flop given back to the router (net2415, net2416); final check 0 markers; eco-arcs slow 12.26 ps: every output register's clock 5.7 ps later from new wires beside the clk_core trunk (clknet_2_2__f 11.5 to 15.2 fF with the same shapes)"
lane_eco1-hold-3,2026-12-22,006c6ac,lane,eco1,,,,-1.2,-1.2,8.5,,0,"scratch, not committed: hold-2 with the free tracks beside the held clock wires blocked (4134 blocks); clock part 1.3 ps; eco-arcs slow 7.88 ps, the largest on up_data[7] and up_data[8] through the two freed nets"
lane_eco1-hold-4,2026-12-22,006c6ac,lane,eco1,,,,,,,,270,"scratch, not committed: hold-3 with one free track blocked beside every held data wire (15442 blocks) and new cells moved off held wires in markers; 270 router markers at blocks, extraction stopped on two nets touching another net's metal"
lane_eco1-hold-5,2026-12-22,006c6ac,lane,eco1,,,,4.6,0.0,11.0,,0,"scratch of e24b63a: data-wire blocks only on runs of 3 um or more, blocks within 1 um of a change's marker opened again (128 of 8927), 5 new cells moved off held wires, no held net freed; 0 held wires changed; eco-arcs slow 4.59 ps"
lane_eco1-hold-6,2026-12-22,006c6ac,lane,eco1,,,,2.6,0.0,11.0,,0,"scratch, not committed: hold-5 with every other start wire FIXED as well, but 1609 over new cells or in markers; eco-arcs slow 4.59 ps, unchanged: the rest is not from moved start wires"
lane_eco1-hold-7,2026-12-22,006c6ac,lane,eco1,,,,-9.4,-9.4,10.5,,0,"scratch, not committed: hold-6 with the tracks over and under held wires on the layers of the same direction blocked too (12814 blocks, 886 opened again); eco-arcs slow 5.40 ps and setup -9.4 ps at SS"
lane_eco1-arcs-2,2026-12-22,e24b63a,lane,eco1,,,,4.6,0.0,11.0,,0,"make eco-arcs on the ECO lane of e24b63a (502 cells added, 0 moved, 0 held wires changed): FAIL; slow 4.59 ps (46 up_data pins over 1 ps, stop_fail 2.41, up_valid 1.21, up_kind 1.23), typical 3.06, fast 1.91; PHY pins within 0.27 ps"
lane_eco1-eco1-3,2026-12-22,e24b63a,lane,eco1,40913,7401.9,63.6,4.6,0.0,11.0,0,0,"ECO 1 stage with the output-arc nets held FIXED (1034; 0 touched, 0 freed, 0 changed), their clock leaves left out of the joins, 8927 free tracks beside them blocked (128 opened again) and 5 new cells moved off held wires: 502 cells added, 0 moved, 0 removed, 0 resized; flow slack +4.6 ps setup at SS; final check 0 markers"
signoff-lane-10,2026-12-22,e24b63a,lane,signoff,40411,7340.3,63.1,18.2,0.0,7.2,0,0,"release 1.1 run of e24b63a: the release 1.0 lane rebuilt, SIGNOFF PASS, 27 passed"
signoff-top-8,2026-12-22,e24b63a,top,signoff,52269,7585.9,46.6,1.8,0.0,3.1,0,0,"release 1.1 run of e24b63a: the release 1.0 top rebuilt, SIGNOFF PASS, 29 passed"
signoff-lane_eco1-3,2026-12-22,e24b63a,lane,signoff,40913,7401.9,63.6,17.7,0.0,7.3,0,0,"release 1.1 run of e24b63a: ECO lane SIGNOFF PASS, 28 passed; frozen 7 of 7 (502 added, 0 moved, 0 removed, 0 resized, 1471 nets rerouted); goals 5 of 5; gatesim 24 of 24; mutants 96.7 / 100%"
signoff-top_eco1-3,2026-12-22,e24b63a,top,signoff,52269,7585.9,46.6,1.8,0.0,3.1,0,0,"release 1.1 run of e24b63a: top with the ECO lane SIGNOFF OPEN, 28 passed; open frozen and goals (tool: frozen stops on a start of equal content, tried again with 1.6d); setup +1.78 ps at func SS on the release's own reset path (was +0.07 on lane 5 up_data[8]); flat timing clk_core +4.6 ps SS; own checks all pass but eco-arcs (slow 4.59 ps), so make signoff fails"
lane-010,2026-12-23,dc88a9a,lane,finish,41979,7639.2,65.7,15.1,0.0,4.6,0,0,"first layout of the mended RTL (EDC_FAIL_WORDS in the sources, five defects mended): 34,254 synthesized cells against 32,725; flow slack at finish +16.1 ps clk_core, +15.5 ps tx_fclk; outline and pins kept, 65.7% without fill against the 62% target; cells and slack as signed off"
top-017,2026-12-23,dc88a9a,top,finish,,,,3.1,0.0,0.7,0,0,"first top of the mended RTL; flow slack at finish +3.1 / +0.7 ps; flat timing clk_core +3.2 ps at SS; sign-off setup -0.16 ps on the reset relay to fail log 0 (signoff-top-9)"
signoff-lane-11,2026-12-23,dc88a9a,lane,signoff,41979,7639.2,65.7,15.1,0.0,4.6,0,0,"lane-010 in the main build: 26 passed; failed record (the recorded figures are release 1.0's) and gatesim (the final netlist's bench build not done in 60 min, with a lane bench version that kept Verilator from inlining it)"
signoff-top-9,2026-12-23,dc88a9a,top,signoff,,,,-0.16,-0.16,0.9,0,0,"top-017 in the main build: slack 35 of 36, setup -0.16 ps at func SS from u_reset_sync.reset to g_fail_log[0].u_fail_log.up_data_q[52] (flow +30.4 ps); stopped after ir once the top was rebuilt"
signoff-top-slack-1,2026-12-23,64b7682,top,signoff,,,,-0.17,-0.17,,0,0,"--only parasitics,slack on a draft of the eco stage's SLVT launch buffers that looked at one path an endpoint: 15 cells swapped, the same end at -0.17 ps"
top-018,2026-12-23,7f1d033,top,finish,53187,7927.4,46.7,5.5,0.0,0.85,0,0,"eco stage with 35 ps RC allowance and SLVT launch buffers on up to five paths an endpoint: 33 cells swapped on the reset relays; flow slack +3.2 / +0.7 ps; sign-off slack 36 of 36 (signoff-top-slack-2); cells and slack as signed off"
signoff-top-slack-2,2026-12-23,7f1d033,top,signoff,53187,7927.4,46.7,5.5,0.0,0.85,0,0,"--only parasitics,slack on top-018: 36 of 36; worst setup +5.5 ps tl_out_ready to u_link_tx.room_q, hold +0.85 ps tx_data_5[19]"
signoff-lane-gatesim-1,2026-12-23,64b7682,lane,signoff,,,,,,,,,"--only gatesim with the committed lane bench: 24 of 24 in 480 s"
signoff-lane-12,2026-12-23,17e3367,lane,signoff,41979,7639.2,65.7,15.1,0.0,4.6,0,0,"first release 1.2 run, clean clone: SIGNOFF PASS, 27 passed; drop 0.59 / 0.59%"
signoff-top-10,2026-12-23,17e3367,top,signoff,53187,7927.4,46.7,5.5,0.0,0.85,0,0,"first release 1.2 run, clean clone: SIGNOFF PASS, 29 passed; make signoff failed on the top reset simulation alone (the token queue's stamps missing from the list of registers without reset, fixed in fbe3dd5)"
signoff-lane-13,2026-12-23,fbe3dd5,lane,signoff,41979,7639.2,65.7,15.1,0.0,4.6,0,0,"release 1.2: make signoff from a clean clone, SIGNOFF PASS, 27 passed; every figure as signoff-lane-12 but bench wall time 1.8 s; drop 0.59 / 0.59%"
signoff-top-11,2026-12-23,fbe3dd5,top,signoff,53187,7927.4,46.7,5.5,0.0,0.85,0,0,"release 1.2: make signoff from a clean clone, SIGNOFF PASS, 29 passed, and every own check passes (make signoff exits 0); every figure as signoff-top-10 but bench wall time 16.5 s; hand-off of both levels in 37 s"
lane-011,2026-12-23,0c58e7b,lane,finish,42465,7670.8,61.1,19.8,0.0,2.8,0,0,"first layout on the 131.76 x 99.09 um outline sized for the mended RTL: utilization at placement 57.7%; flow slack at finish +31.4 ps clk_core, +15.5 ps clk_wd; cells, utilization and slack as sign-off's placement and slack checks read them (signoff-lane-slack-1)"
signoff-lane-slack-1,2026-12-23,0c58e7b,lane,signoff,42465,7670.8,61.1,19.8,0.0,2.8,0,0,"--only placement,parasitics,slack,clocks,electrical,goals on lane-011: every check of those passed but goals, which could not read the bench figures of a run without the bench; utilization_pct 61.06"
top-019,2026-12-23,0c58e7b,top,finish,,,,8.1,0.0,3.1,0,0,"first top on the 1,150 x 230 um die: flow slack -1.2 ps clk_core at finish on lane 0's phy_dly[4] to the port phy_dly_0[4]; sign-off slack +8.1 / +3.1 ps (signoff-top-slack-3); flat timing clk_core -1.4 ps at SS on the same path, which the PHY code budget of c1b15a9 mends"
signoff-top-slack-3,2026-12-23,0c58e7b,top,signoff,,,,8.1,0.0,3.1,0,0,"--only parasitics,slack on top-019: 36 of 36"
lane-012,2026-12-23,c1b15a9,lane,finish,43037,7709.7,61.4,19.3,0.0,3.1,0,0,"PHY code outputs repaired to a 400 ps flow budget: worst phy_dly/phy_vref slack at sign-off's 300 ps budget +160 ps (+81 in lane-011); flow slack +38.9 ps clk_core, +12.4 ps clk_wd; cells and slack as signed off"
signoff-lane-slack-2,2026-12-23,c1b15a9,lane,signoff,43037,7709.7,61.4,19.3,0.0,3.1,0,0,"--only placement,parasitics,slack on lane-012: 3 of 3"
top-020,2026-12-23,c1b15a9,top,finish,,,,8.9,0.0,2.8,0,0,"top on lane-012: flow slack +11.0 / +5.8 ps clk_core at finish; sign-off slack +8.9 / +2.8 ps (signoff-top-slack-4); flat timing and every own check pass; layout identical to the release run's (same DEF checksum)"
signoff-top-slack-4,2026-12-23,c1b15a9,top,signoff,,,,8.9,0.0,2.8,0,0,"--only parasitics,slack on top-020: 36 of 36"
signoff-lane-14,2026-12-23,2f8f297,lane,signoff,43037,7709.7,61.4,19.3,0.0,3.1,0,0,"release 1.3: make signoff from a clean clone, SIGNOFF PASS, 27 passed; utilization_pct 61.372 (goal at most 62), die 13,056 um2 (at most 13,100); drop 0.67 / 0.68%; power 25.51 mW"
signoff-top-12,2026-12-23,2f8f297,top,signoff,52648,7936.9,,8.9,0.0,2.8,0,0,"release 1.3: make signoff from a clean clone, SIGNOFF PASS, 29 passed, and every own check passes (make signoff exits 0, 16:01 to 17:08); die 1,150 x 230 um; drop 1.29 / 1.42%, sum with the lane 1.960 / 2.099%; flat clk_core +13.0 ps SS; hand-off of both levels in 39 s"
write-rate-1,2026-12-23,02b741f,top,bench,,,,,,,,,"make -j5 write-rate, 1,000 draws of clk_wd phases and PHY slot start, all pass; lowest 708.6 / 654.8 / 514.3 / 158.8 WRITEs per 1000 slots at WRITE_LEAD 0 / 4 / 16 / 63 (runs/write_rate.csv)"
signoff-lane-15,2026-12-23,43c8b1e,lane,signoff,43037,7709.7,61.4,19.3,0.0,3.1,0,0,"make signoff from a clean clone after the top bench's clock fix (19:51 to 21:19, exits 0), SIGNOFF PASS, 27 passed; every figure equal to signoff-lane-14"
signoff-top-13,2026-12-23,43c8b1e,top,signoff,52648,7936.9,,8.9,0.0,2.8,0,0,"same run, SIGNOFF PASS, 29 passed, every own check passes; layout figures equal to signoff-top-12; bench at the exact 0.7407 ns clock: stop_cycles 7 (was 6, goal at most 7), power 345.93 mW (was 345.99)"
write-rate-delay-1,2026-12-23,4d59b9a,lane,bench,,,,,,,,,"write_rate on a scratch TX FIFO with pointer crossing delays (0.43 / 0.19 ns from the routed lane at SS): write tokens dropped (TX_DROP) at WRITE_LEAD 0 to 2 in 6 of 6 draws, none at 3 and 4 in 24; at 0.50 / 0.25 drops at 3 in 19 of 24, none at 4; open defect"
write-cross-old-1,2026-12-25,2a2bc15,top,bench,,,,,,,,,"write_cross (bench of 6dcc118) on the RTL of 2a2bc15 with tb/pce_tb_cross.sv, draws 1 and 2: BENCH FAIL in each; 8,560 / 8,236 CHECK FAIL lines at 500/500 ps, 5,688 / 5,748 at 431/204 ps, write words out of place on tx_data (runs/write-rate.rst section 6)"
write-cross-1,2026-12-25,dab86c5,top,bench,,,,,,,,,"make -j 3 write-cross CROSS_SETS=32, 96 draws all pass, no word dropped; most entries in use 5 / 5 / 6 of 8 and WRITE rate 655.0-757.1 / 575.2-582.9 / 546.7-566.0 at crossings 0/0, 431/204, 500/500 ps (runs/write_cross.csv)"
write-rate-2,2026-12-25,dab86c5,top,bench,,,,,,,,,"make -j 3 write-rate, 1,000 draws without crossing delays, all pass; lowest 647.6 / 644.9 / 514.3 / 158.8 at WRITE_LEAD 0 / 4 / 16 / 63 (runs/write_rate.csv)"
write-rate-500-1,2026-12-25,dab86c5,top,bench,,,,,,,,,"make -j 3 write-rate RATE_SETS=200 RATE_CROSS=500_500, 200 draws all pass; lowest 543.9 / 542.8 / 509.2 / 158.8 at WRITE_LEAD 0 / 4 / 16 / 63; at most 6 of 8 TX FIFO entries in use (runs/write_rate_500.csv)"
signoff-lane-16,2026-12-25,dab86c5,lane,signoff,42251,7631.1,60.7,8.2,0.0,4.2,0,0,"make signoff from a clean clone of dab86c5 (22:26 to 23:40), release 1.4 with the TX FIFO flow control; SIGNOFF PASS, 27 passed; setup on a TX FIFO entry to launch register, hold shift FF; bench TX throughput 699 (was 755) (runs/release-1.4.rst)"
signoff-top-14,2026-12-25,dab86c5,top,signoff,51541,7782.9,,9.0,0.0,2.6,0,0,"same run, SIGNOFF PASS, 29 passed, every own check passes; TX window late / early side at tx_data_3[210] / tx_data_5[165]; clk_core insertion at lane registers 568.6 ps; flat clk_core +19.4 / +6.0 ps; drop sum 1.995 / 1.912%; hand-off 50 s (runs/release-1.4.rst)"
write-cross-2,2026-12-26,ca4564a,top,bench,,,,,,,,,"make -j 5 write-cross CROSS_SETS=8 at crossings 250/250, 500/0, 0/500, 100/400, 400/100 ps (RTL and bench of dab86c5): 40 draws all pass, at most 5 of 8 entries in use, WRITE rate 575.2 lowest (runs/write_cross_2.csv)"
write-rate-250-1,2026-12-26,ca4564a,top,bench,,,,,,,,,"make -j 5 write-rate RATE_SETS=48 RATE_CROSS=250_250: 48 draws all pass; lowest 572.4 / 571.2 / 514.3 / 158.8 at WRITE_LEAD 0 / 4 / 16 / 63 (runs/write_rate_250.csv)"
