run,date,commit-or-tree-state,stage reached,wns_clk_ns,wns_ms_clk_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
cts_stock_tree,2026-12-23,1772ceb with the flow's edits,cts without repair,,,,,,,,"stock builder: clk skew 0.324 ns and insertion 2.080 ns at slow; SRAMs up to 0.3 ns early"
cts_trunk binary one call,2026-12-23,423b960 with the RTL not yet committed,cts without repair,,,,,,,,"16-tap binary trunk and one builder call: clk registers 1.93 ns apart"
cts_trunk gated first,2026-12-23,423b960 with the RTL not yet committed,cts without repair,,,,,,,,"taps 0.38 to 1.33 ns apart; clk 1.23 to 2.62 ns at slow with derates"
cts_trunk four-way padded,2026-12-23,423b960 with the RTL not yet committed,cts,0.35,3.70,0.00,0.10,,,2061056,"skew 0.241 ns and insertion 2.422 ns at slow on estimates; 1,860 hold cells"
route_base first route,2026-12-23,1772ceb with the flow's edits,views,0.29,3.88,0.00,0.05,0,0,2017989,"extracted; sign-off electrical fails on fanout 11 at two tap nets"
route_base fanout limited,2026-12-23,1772ceb with the flow's edits,views,0.35,3.86,0.00,0.05,0,0,2017173,"extracted; sign-off slack 0.396 and hold 0.048 ns; routed skew 0.239 ns and insertion 2.226 ns at slow"
signoff_base,2026-12-23,1772ceb with the flow's edits,sign-off,0.396,,0.00,0.048,0,366,2017173,"whole run stopped in rtl (out of memory); fails: structure, crossings, mutants, drc NW.b1"
drc_well_gap,2026-12-23,1772ceb with the flow's edits,views,0.25,3.63,0.00,0.06,0,0,2017650,"stack gap 2.52 um; sign-off --only drc passes; routed skew 0.285 ns and insertion 2.176 ns at slow"
trial_netlist,2026-12-23,e4a06ff netlist with the flow of 0579f2e,place,0.46,3.32,0.00,-0.69,,,1893184,"ideal clocks; 40,398 cells after synthesis at 12 candidates (41,281 at 16)"
eco development base,2026-12-23,3d9dd50 with the flow's edits and the ECO files,sign-off (five checks),0.35,3.86,0.00,0.05,0,0,2017173,"frozen fails on 12,128 clock-tree changes: the development base was rebuilt after the ECO was made"
eco earlier base,2026-12-23,tree before bdbeddc with the ECO files,sign-off,0.25,3.63,0.00,0.06,0,0,2017650,"31 port buffers moved; sign-off setup 0.197 and hold 0.060 ns; frozen and drc pass; rtl stopped for lack of memory; base rebuilt afterwards"
eco,2026-12-23,88357d3 with the ECO files,sign-off,0.47,3.82,0.00,0.04,0,0,2022336,"31 port buffers moved (0.06 %); sign-off setup 0.484 and hold 0.054 ns; 29 checks pass; fails mutants (shared testbench) and record (no row)"
signoff_final base,2026-12-23,16aabef,sign-off,0.484,3.82,0.00,0.054,0,0,2017650,"so-base3: all checks pass but record (no row yet) and mutants (24 of 30, open)"
signoff_record base,2026-12-23,16aabef,sign-off,0.484,3.82,0.00,0.054,0,0,2017650,"so-base4: SIGNOFF OPEN, 29 passed, open: mutants (25 of 30); figures recorded"
signoff_record eco,2026-12-23,16aabef with eco/eco.tcl,sign-off,0.484,3.82,0.00,0.054,0,0,2017650,"eco-record: SIGNOFF OPEN, 30 passed, open: mutants (25 of 30); 31 cells moved (0.06%)"
mutants_patience,2026-12-23,1a606d5,sign-off (mutants only),,,,,,,,"patience 3, 10, 30: proofs still at 20 s CPU; same five survivors, 25 of 30"
release_1_0 base,2026-12-23,3dd7694 clean checkout,sign-off,0.484,3.82,0.00,0.054,0,0,2017650,"partition_engine: SIGNOFF OPEN, 31 passed, open: mutants; release-base: SIGNOFF FAIL, failed: mutants"
release_1_0 eco,2026-12-23,3dd7694 clean checkout,sign-off,0.484,3.82,0.00,0.054,0,0,2017650,"partition_engine_eco: SIGNOFF OPEN, 32 passed, open: mutants; release-eco: SIGNOFF FAIL, failed: mutants"
clock_plan_1_1 sram plan,2026-12-23,64ffe18 with the flow's edits,final views,0.78,,0.00,0.10,0,0,,"SRAMs 0.35-0.45 ns earlier, chains by leaf: 1,647 hold cells, skew 0.541 ns, 52.6 mW"
clock_plan_1_1 tree kept,2026-12-23,64ffe18 with the flow's edits,final views,0.59,,0.00,0.02,0,0,,"gated trees and clock cells kept, _2/_4/_8, aim 0.20 ns: clock 10.2 mW, 47.7 mW, 1,761 hold cells"
clock_plan_1_1 extracted hold,2026-12-23,64ffe18 with the flow's edits,final views,0.75,,0.00,0.04,0,0,,"hold repaired on extracted wires only, chains by parent: 1,100 hold cells, skew 0.538 ns"
clock_plan_1_1 kept,2026-12-23,4a8284b,sign-off (layout checks),0.759,,0.00,0.041,0,0,,"1,114 hold cells (717 SRAM, 20 scan, 377 data), skew 0.479 ns, 49.06 mW, cell area 1,142,092 um2"
release_1_1 base,2026-12-23,4a8284b clean checkout (released as b2e5131),sign-off,0.759,3.62,0.00,0.041,0,0,1954773,"partition_engine: SIGNOFF OPEN, 31 passed, open: mutants; release-base: SIGNOFF FAIL, failed: mutants; 1,114 hold cells, 49.06 mW"
release_1_1 eco,2026-12-24,b2e5131 on the 4a8284b build,sign-off,0.759,3.62,0.00,0.041,0,0,1954773,"partition_engine_eco: SIGNOFF OPEN, 32 passed, open: mutants; release-eco: SIGNOFF FAIL, failed: mutants; first run at 4a8284b failed record (disturbed_share)"
spares_1_2 170 um lattice,2026-12-24,b6b861c with the spare script of the time,sign-off (layout checks),0.822,,0.00,0.022,0,0,1164291,"84 clusters, 104 spare flops, 17,425 um2; 50.15 mW (clock 12.09 mW) over the 50.0 mW target; 1,213 hold cells"
spares_1_2 185 um greedy cover,2026-12-24,fdab411,sign-off (layout checks),0.699,,0.00,0.045,0,0,1155922,"74 clusters, 69 spare flops, 13,813 um2 (1.19%); 48.96 mW (clock 11.04 mW); 1,117 hold cells; farthest register 180.1 um"
metal_a1 1 layer-limited detailed route,2026-12-24,e4255eb's stage before its fixes,A1 route,,,,,0,1104941,,"every net of A0 routed again on Metal1 to Metal3"
metal_a1 2 no timing data,2026-12-24,e4255eb's stage before its fixes,A1 route,,,,,0,10,,"changed nets left unrouted (10 opens); 6 nets lost wires"
metal_a1 3 whole nets all layers,2026-12-24,e4255eb's stage before its fixes,A1 route,,,,,0,0,,"12 nets differ on Metal1 to Metal5 and Via1 to Via4"
metal_a1 4 kept,2026-12-24,e4255eb,A1 route,,,,,0,0,,"13 nets differ on Metal1 to Metal3, Via1, Via2; no cell changed; changed paths setup >= 3.330 ns, hold >= 0.260 ns"
metal_a1 5 Metal1-Metal2,2026-12-24,e4255eb's stage with Metal1-Metal2,A1 route,,,,,0,0,,"474 nets differ up to Metal5; antenna cells added and fillers replaced"
release_1_2 base A0,2026-12-24,5d2ec02 (layout of fdab411's flow),sign-off,0.699,3.93,0.00,0.045,0,0,1155922,"partition_engine: SIGNOFF OPEN, 30 passed, open: mutants (25 of 30); 48.96 mW, clock 11.04 mW; IR 0.079%"
release_1_2 eco A0,2026-12-24,016d13f (layout of fdab411's flow),sign-off,0.699,3.93,0.00,0.045,0,0,1155922,"partition_engine_eco: SIGNOFF OPEN, 31 passed, open: mutants; 31 of 54,211 cells moved, no spare; 48.96 mW"
release_1_2 base A1,2026-12-24,926b50c (A1 stage of e4255eb),sign-off,0.699,3.93,0.00,0.045,0,0,1155922,"partition_engine_a1: SIGNOFF OPEN, 30 passed, open: mutants; frozen 15 of 15, 0 cells changed, 13 nets rerouted, Metal1 to Metal3 and Via1, Via2"
release_1_2 eco A1,2026-12-24,926b50c (A1 stage of e4255eb),sign-off,0.699,3.93,0.00,0.045,0,0,1155922,"partition_engine_eco_a1: SIGNOFF OPEN, 30 passed, open: mutants; frozen 15 of 15, 0 cells changed, 13 nets rerouted"
release_1_2 clean build,2026-12-24,0c6edb3 (clean clone; empty build folder),sign-off,0.699,3.93,0.00,0.045,0,0,1155922,"make -j2 signoff: four ordinary runs SIGNOFF OPEN (open: mutants), record and rebuilt passed in each; 7,067 s"
release_1_2 release runs,2026-12-24,0c6edb3 (same build),release sign-off,0.699,3.93,0.00,0.045,0,0,1155922,"four --release runs SIGNOFF FAIL (failed: mutants, 25 of 30), 1,564 to 1,641 s; extra DRC rules left out by the command (590 of 862)"
grade_133 run 1,2026-12-24,working tree before 8c91a3d (120 MHz settings at 7.5 ns),cts,-0.03,,,,,,,"placement with ideal clocks: 37 endpoints miss in 3 classes, all SRAM reads (merge-cost B -0.238, A -0.165, motion-line -0.060); no register-to-register path under +0.37 ns"
grade_133 run 2,2026-12-24,working tree before 8c91a3d,final views,0.00,,,0.05,0,,,"budgets 0.48 ns for merge-cost and motion-line SRAMs, capture registers 3 cells deep: routed clk skew 0.624 ns over 0.6"
grade_133 run 3,2026-12-24,working tree before 8c91a3d,final views,0.24,,,0.05,0,,,"budgets 0.44 ns, capture search 6 cells deep: skew 0.666 ns"
grade_133 run 4,2026-12-24,working tree before 8c91a3d,global route,-0.062,,,,0,,,"one budget of 0.36 ns: under the -0.05 ns floor on global routes, not routed"
grade_133 run 5,2026-12-24,working tree before 8c91a3d,final views,-0.087,,,0.04,0,,,"capture buffers past the latest register taken out, floor -0.10 ns: large_phase fan-out -0.087 ns, skew 0.518 ns"
grade_133 run 6,2026-12-24,8c91a3d,final views,0.009,3.61,,0.04,0,,,"setup repair margin 0.20 ns after the tree; sign-off --only slack: -0.011 ns on merge-cost reads"
grade_133 run 7,2026-12-24,working tree after 8c91a3d,global route,-0.128,,,,0,,,"merge-cost budget 0.40 ns without a shared tap: not routed"
grade_133 run 8,2026-12-24,working tree before df3e813,final views,0.059,3.52,,0.04,0,,,"merge-cost SRAM and its 36 capture registers on tap 12: skew 0.475 ns"
grade_133 run 9,2026-12-24,df3e813,final views,0.128,3.62,,0.04,0,,,"merge-cost budget 0.42 ns; sign-off --only: setup +0.130, power 56.01 mW, clock 13.82 mW over the 55.5 mW budget"
grade_133 run 10,2026-12-24,working tree before a02086e,final views,0.104,3.50,,0.02,0,,,"no sg13g2_buf_8 in the trees: ms_clk insertion 2.672 ns against 2.7"
grade_133 run 11,2026-12-24,a02086e,final views,0.241,3.58,,0.03,0,,,"register clusters on sg13g2_buf_2 and _4: sign-off --only setup +0.234, hold +0.018, 54.47 mW, clock 12.36 mW"
derivative_c20 run 1,2026-12-25,working tree before f604218,place,0.51,,0.00,,,,2330129,"43,840 cells; die 2534.9 x 1810.6 um at 52.8%; no class under 0.42 ns, grid-bank reads +0.506 to +0.533"
derivative_c20 run 2,2026-12-25,f604218,final views,0.69,3.99,,0.03,0,0,2402162,"block's SRAM clock plan: clk skew 0.555 ns, insertion 2.488 ns; sign-off PASS (setup +0.690, hold +0.032, 61.61 mW)"
derivative_c20 run 3,2026-12-25,working tree at f604218 with trial settings,final views,0.49,4.01,,0.04,0,0,,"grid banks on their taps with their capture registers: banks 0 and 1 0.18 ns late, not kept"
release 1.5 build 1,2026-12-25,bffe301 (clean clone),seven layouts and four ordinary sign-off runs,,,,,,0,,"layouts equal to 1.4's (DEF byte for byte, GDS dates aside); ordinary runs with the extra DRC rules 3307 to 3902 s, two at a time at 7 cores; stopped (run record of release 1.5)"
release 1.5 build 2,2026-12-25,b1a0c36 (clean clone),seven layouts and four ordinary sign-off runs,,,,,,0,,"layouts equal to 1.4's (42 of 42 hashes); ordinary runs without the extra DRC rules 1355 to 1715 s; stopped (run record of release 1.5)"
framing repair base,2026-12-25,fd22344 (working tree),sign-off,0.80,,0.00,0.037,0,0,1157467,"new layout with the framing repair; SIGNOFF OPEN 30 passed (mutants); unchanged by the later commits (run record Framing repair)"
framing repair ECO,2026-12-25,fd22344 (working tree),sign-off,0.78,,0.00,0.037,0,0,1157467,"eco/eco.tcl on the new base, 31 cells moved; SIGNOFF OPEN 31 passed (mutants)"
framing repair derivative try 1,2026-12-25,fd22344 (working tree),sign-off,0.68,,0.00,0.051,0,0,1290318,"SIGNOFF FAIL: equiv, rtl, gatesim, power, ir; scan tail rewired a shared buffer (run record Framing repair, section 3)"
framing repair A1 try 1,2026-12-25,fd22344 (working tree),sign-off,,,,,0,0,,"A1 from queue_a_we's next state: SIGNOFF FAIL on frozen, Via3 and Via4 cuts of four nets (run record Framing repair, section 2)"
framing repair derivative,2026-12-25,2d9b251 (working tree),sign-off,0.67,,0.00,0.051,0,0,1289255,"SIGNOFF PASS 31 passed; hold cells 1879; clock check on the tree's estimates 2.722 ns insertion"
framing repair A1 and ECO A1,2026-12-25,2d9b251 (working tree),sign-off,0.80,,0.00,0.037,0,0,1157467,"three spares of cluster 16 on Metal1 to Metal3; SIGNOFF OPEN 31 passed (mutants) each; ECO A1 setup 0.78"
framing repair 133 MHz,2026-12-25,2d9b251 (working tree),sign-off,0.16,,0.00,0.034,0,0,1162025,"base and ECO SIGNOFF OPEN 30 and 31 passed (mutants); hold cells 1589; power 55.25 mW"
framing repair release runs,2026-12-26,2960ff0 and 417c88f (working tree),release sign-off,,,,,0,0,,"derivative SIGNOFF PASS 32 passed; six 12-candidate layouts SIGNOFF FAIL on mutants alone; every record check equal; CI 36 of 36 on a clean clone of 417c88f"
