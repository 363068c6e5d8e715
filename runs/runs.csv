run,level,stage,wns_ps,tns_ps,hold_ps,overflow,cell_area_um2,utilization,cells,slvt_pct,outline_um,note
1,attribute_slice,5_place,1.9,0.0,-10.0,0,6584.8,0.509,48553,0.7,79.488x224.640,first slice RTL; band 50 um (slice_outline.rst)
2,attribute_slice,5_place,12.5,0.0,-9.8,0,5684.8,0.501,42556,0.1,87.264x185.760,slice RTL revised; band 113.4 um (band_height.rst)
3,attribute_slice,5_place,6.6,0.0,-10.0,0,5841.3,0.503,43638,0.1,87.696x187.920,slice RTL with 8 miss buffer entries; scan chains stitched by location
4,attribute_cache,5_1_global,-680.6,-947390,NA,NA,21261.9,0.576,174438,0.0,375.840x300.240,first top RTL; repair stopped; no stitching (top_first_place.rst)
5,attribute_cache,5_place,-602.1,-724360,-9.5,pending,23328.9,0.629,191977,1.2,377.568x302.400,second top RTL; stages by hand; 162 corridor taps removed (top_place.rst)
6,attribute_slice,5_place,7.3,0.0,-10.1,0,6102.6,0.502,45042,0.0,88.560x192.240,slice ports carry ray and sequence number and tag; chains stitched by location
7,attribute_slice,6_cts,NA,NA,-96.4,NA,NA,NA,NA,NA,88.560x192.240,hold repair stopped at 9194 buffers (slice_clock_tree.rst)
8,attribute_slice,5_place,9.4,0.0,-9.8,0,6023.7,0.496,44152,0.2,88.560x192.240,chains keep each clock net's flops together
9,attribute_slice,6_cts,2.6,0.0,5.4,NA,NA,NA,NA,NA,88.560x192.240,memories on the register tree; 3423 hold buffers
10,attribute_slice,7_1_global_route,-10.6,-125.1,-47.8,0,NA,NA,47262,NA,88.560x192.240,one repair round; a rerouted clock net gave a gated branch 87 ps; stopped before detailed route
11,attribute_slice,7_1_global_route,-5.0,-45.9,8.1,0,NA,NA,46640,NA,88.560x192.240,clock nets on M4-M6; second hold round
12,attribute_cache,5_place,10.4,0.0,-12.8,51,12269.9,0.337,85363,0.1,381.024x304.560,lean top RTL (first commit); slice early views
13,attribute_cache,5_place,-22.8,-22.8,-14.5,23,12395.9,0.341,86478,0.3,381.024x304.560,lean top with the register block and lane choice fixes; slice early views
14,attribute_slice,7_route,NA,NA,NA,0,NA,NA,NA,NA,88.560x192.240,detailed route stopped in its seventh iteration; 16 router markers left after six (slice_route.rst)
15,attribute_cache,5_place,12.4,0.0,-14.0,82,12682.9,0.349,89384,0.5,381.024x304.560,lean top as landed before this run set; slice early views (make place)
16,attribute_slice,7_1_global_route,-39.8,NA,-24.1,0,NA,NA,NA,NA,88.560x192.240,global-route adjustments by layer; the reroute after repair stalled and was stopped (slice_route.rst)
17,attribute_cache,6_cts,-131.2,-68368.2,NA,NA,NA,NA,NA,NA,381.024x304.560,trunk to the slice pins; band registers 488 to 643 ps; setup repair stopped in its first pass (top_clock_tree.rst)
18,attribute_slice,7_route,NA,NA,NA,0,NA,NA,NA,NA,88.560x192.240,layer adjustments; 12110 router markers after the first iteration (40 min) against 16296; stopped in the second for a one-iteration first pass (slice_route.rst)
19,attribute_cache,6_cts,-193.2,-65986.0,5.8,NA,NA,NA,NA,NA,381.024x304.560,balanced levels and regfile clock buffers; band registers 484 to 615 ps; 5161 hold buffers; no setup repair (top_clock_tree.rst)
20,attribute_slice,7_route,NA,NA,NA,0,NA,NA,NA,NA,88.560x192.240,first pass (ROUTE_ITERATIONS=1 ECO=0): 12110 router markers after the first iteration and 1219 after the second (2313 with the single adjustment); final views not reached at landing
21,attribute_cache,7_1_global_route,NA,NA,NA,pending,NA,NA,NA,NA,381.024x304.560,0.25 on every layer; overflow not removed in 30 extra iterations and a second round; still routing at landing
22,attribute_slice,7_1_global_route,-81.9,-2481.0,-24.7,0,NA,NA,NA,NA,88.560x192.240,scan_en buffered by repair_design (289 buffers) and new cells legalised alone; 12 extra iterations; 359688 um (slice_route.rst)
23,attribute_slice,7_route,NA,NA,NA,0,NA,NA,NA,NA,88.560x192.240,full detailed route on 8 threads from run 22: 10614 / 1177 / 677 / 14 / 0 markers after iterations 0 to 4 in 1 h 24 min; no antenna violation (slice_route.rst)
24,attribute_slice,final,-46.2,-487.9,-22.8,0,6515.1,0.615,46715,NA,88.560x192.240,final views from run 23 without ECO; first whole sign-off run: FAIL on slack clocks electrical structure gatesim (slice_signoff.rst)
25,attribute_slice,6_cts,27.7,0.0,6.9,NA,NA,NA,NA,NA,88.560x192.240,rebuild at the reset_sync fix: 360 input ports buffered at placement; shift paths in the hold repair (2832 hold buffers); setup repaired with 40 ps margin (second_pass.rst)
26,attribute_slice,7_1_global_route,-30.7,-136.8,-15.3,698,NA,NA,NA,NA,88.560x192.240,probe of 10 iterations with the port buffers beside the pins: 696 of the 698 overflows in the strip above the tag memories; the stage itself looped on clock rules after 100 iterations and was stopped (second_pass.rst)
27,attribute_cache,6_cts,-119.9,-19156.1,5.6,NA,NA,NA,NA,NA,381.024x304.560,626 input ports buffered; shift paths in the hold repair (5475 hold buffers); band 525.4 ps against blocks 533.9 ps; no setup repair (second_pass.rst)
28,attribute_slice,7_1_global_route,-35.5,-115.8,-21.4,0,NA,NA,NA,NA,88.560x192.240,358 port buffers moved to their loads; three memory leaves upsized for clock slew; 15 extra iterations; 361067 um (second_pass.rst)
29,attribute_cache,7_1_global_route,-390.3,-247394.6,-61.0,288,NA,NA,NA,NA,381.024x304.560,0.15 adjustment and 10 iterations with congestion allowed; 30 clock drivers left over 60 ps after three upsizing rounds; 1521795 um (second_pass.rst)
30,attribute_slice,7_route,NA,NA,NA,0,NA,NA,NA,NA,88.560x192.240,detailed route of run 28 on 8 threads: 11683 / 1249 / 778 / 5 / 0 markers in 33 min; 276670 um and 471961 vias (second_pass.rst)
31,attribute_slice,final,-8.5,-28.7,-23.3,0,6465.2,NA,NA,NA,88.560x192.240,final views of run 30 without ECO; sign-off FAIL on slack (hold at FF on scan inputs behind a slow clock branch) clocks (61.3 ps at TT) electrical (7 pins) gatesim (bench reset gave no edge) (second_pass.rst)
32,attribute_cache,7_route,NA,NA,NA,288,NA,NA,NA,NA,381.024x304.560,unbounded detailed route of run 29 on 8 threads: 94180 markers after iteration 0 (42 min) and 48700 after iteration 1; about 48600 at 70% of iteration 2; stopped (second_pass.rst)
33,attribute_cache,7_route,NA,NA,NA,288,NA,NA,NA,NA,381.024x304.560,detailed route of run 29 bounded to two iterations on 8 threads: 94180 and 48700 markers as in run 32; the machine was replaced before the stage was seen to save its database and nothing of it was kept (second_pass.rst)
34,attribute_slice,7_2_eco,-11.0,-34.9,7.8,0,6489.5,NA,NA,NA,88.560x192.240,ECO on run 30: 282 hold buffers; one threshold swap; seven slew drivers and two clock leaves upsized; every wire routed afresh (11730 / 1497 / 889 / 44 / 3 / 1 / 1 / 0 markers; 40 min); sign-off FAIL on slack (setup on the new wires) clocks (64.0 ps at TT on the memory leaf) electrical (scan-enable pins 0.337 ns at FF) (second_pass.rst)
35,attribute_slice,final,5.1,0.0,7.8,0,NA,NA,NA,NA,88.560x192.240,threshold swaps on the ECO's final wires (6 for setup and 2 slew drivers): sign-off lvs and parasitics FAIL with 21 nets open at the swapped cells' pins; stage taken out (second_pass.rst)
36,attribute_slice,6_cts,39.9,0.0,6.9,NA,NA,NA,NA,NA,88.560x192.240,third pass from an empty build folder; each memory on a clock buffer of its own (third_pass.rst)
37,attribute_slice,7_1_global_route,-6.4,NA,-17.9,0,NA,NA,NA,NA,88.560x192.240,scan enable repaired 20% under the slew limit (121 buffers on 41 nets); 357644 um (third_pass.rst)
38,attribute_slice,7_route,NA,NA,NA,0,NA,NA,NA,NA,88.560x192.240,11472 / 1205 / 618 / 2 / 0 markers in 24 min on 8 threads; 273759 um and 467725 vias (third_pass.rst)
39,attribute_slice,final,-2.3,-3.7,22.1,0,6473.5,NA,NA,NA,88.560x192.240,ECO on run 38 (356 hold buffers; setup +7.4 ps before the fresh route); sign-off FAIL on slack alone (setup -2.3 ps); clocks and electrical pass (third_pass.rst)
40,attribute_cache,6_cts,-179.2,-46321.4,-0.7,NA,NA,NA,NA,NA,381.024x304.560,regfiles in two back-to-back pairs; density 0.60; band 586.1 ps against the slices' 577.1 ps; 5506 hold buffers (third_pass.rst)
41,attribute_cache,7_1_global_route,-410.8,-256958.0,-76.1,21,NA,NA,NA,NA,381.024x304.560,0.15 on every layer; overflow at the west edge's cand_data pins only; 1551469 um (third_pass.rst)
42,attribute_cache,7_1_global_route,NA,NA,NA,8031,NA,NA,NA,NA,381.024x304.560,probe of run 40 with the slice's layer reserves (M2 0.65 M3 0.5 M4 0.2); not kept (third_pass.rst)
43,attribute_cache,7_route,NA,NA,NA,21,NA,NA,NA,NA,381.024x304.560,detailed route of run 41: 93808 markers after the first iteration (29 min; 8 threads; 23.6 GB); mostly M2 to M4 pin access; stopped (third_pass.rst)
44,attribute_slice,final,20.3,0.0,6.6,0,6473.5,NA,NA,NA,88.560x192.240,ECO aimed 15 ps above the target; sign-off FAIL on electrical alone (one inverter at 0.3229 ns against 0.32 at SS); slack passes (third_pass.rst)
45,attribute_cache,5_place,1.9,0.0,-13.6,928,12882.5,0.354,91819,0.3,381.024x304.560,target density 0.46 in place of 0.60: the band's cells spread over it (third_pass.rst)
46,attribute_cache,6_cts,-121.8,NA,5.2,NA,NA,NA,NA,NA,381.024x304.560,band 500.5 ps against the slices' 500.5 ps; 4793 hold buffers (third_pass.rst)
47,attribute_cache,7_1_global_route,-544.0,-97406.1,-112.4,66,NA,NA,NA,NA,381.024x304.560,0.15 on every layer; 1672391 um (third_pass.rst)
48,attribute_cache,7_1_global_route,NA,NA,NA,2618,NA,NA,NA,NA,381.024x304.560,probe of run 46 with M2 0.4 M3 0.3 M4 0.2; not kept (third_pass.rst)
49,attribute_slice,final,14.3,0.0,7.9,0,6473.6,NA,NA,NA,88.560x192.240,ECO sizing slew drivers to 5% under the limit (10 inverters) on run 38; fresh route 11727 / 1409 / 863 / 15 / 2 / 2 / 0; sign-off PASS with 27 checks passed (third_pass.rst)
50,attribute_cache,7_route,NA,NA,NA,66,NA,NA,NA,NA,381.024x304.560,detailed route of run 47 bounded to three iterations (droute_end_iter 2): 79195 / 32426 / 31504 markers in 82 min on 8 threads; 1465362 um and 1489622 vias; dirty (third_pass.rst)
51,attribute_cache,final,-620.4,NA,-119.8,66,14041.1,NA,NA,NA,381.024x304.560,final views of run 50 (no ECO) with the slice's of run 49; GDS; sign-off FAIL with 17 passed: slack electrical clocks routing drc lvs gatesim rtl macros structure equiv failed and size open; 1465360 um (third_pass.rst)
52,attribute_cache,final,NA,NA,NA,NA,NA,NA,NA,NA,381.024x304.560,sign-off --only structure equiv on run 51 with the lockups and the tag bit allowed and the slices' scan inputs held: both pass (third_pass.rst)
53,attribute_cache,final,NA,NA,NA,NA,NA,NA,NA,NA,381.024x304.560,sign-off --only rtl on run 51 with the slices' scan inputs held: every item passes (third_pass.rst)
54,attribute_slice,7_1_global_route,NA,NA,NA,2,NA,NA,NA,NA,80.352x216.000,outline derived again (band 61.5 um); CTS +14.1 ps setup / +7.3 ps hold with 2113 hold buffers; global route stopped with one overflow on M5 and one on M6 at the north edge beside the keep-out pin gap (x 33.6 y 214 um) after 100 extra iterations; 370066 um (fourth_pass.rst)
55,attribute_slice,7_1_global_route,NA,NA,NA,NA,NA,NA,NA,NA,80.352x216.000,M5 and M6 reserve 0.05; CTS +1.8 ps setup / +5.8 ps hold with 2359 hold buffers; global route stopped by hand after 100 extra iterations and a restart with the NDR of two clock nets disabled; 350 of 554 pins between x 16 and 36 um (fourth_pass.rst)
56,attribute_slice,final,-5.95,-16.0,16.8,0,6509.2,NA,NA,NA,80.352x216.000,pins at least 0.16 um apart; CTS +6.9 / +6.4 ps with 2730 hold buffers; global route without overflow after 19 extra iterations (369053 um); detailed route 11155 / 1278 / 806 / 14 / 2 / 2 / 0; ECO +16.0 ps on the extracted wires then a fresh route; sign-off FAIL: slack (setup -5.95 ps at 5 endpoints and hold -0.155 ps at rpl_seq[3]) and record; 26 passed (fourth_pass.rst)
57,attribute_cache,5_place,-79.6,-3077.0,-13.1,72483,11198.2,0.664,73449,0.3,348.192x278.640,restructured RTL (71892 synthesized cells) with run 56's routed slice views; padded cells fill 46.7% of the free rows west of the keep-out and 93.3% east; band 61.56 um (fourth_pass.rst)
58,attribute_cache,6_cts,NA,NA,NA,NA,NA,NA,NA,NA,348.192x278.640,tree stage on run 57 stopped by hand: the balance of band and slices put eight delay buffers on each side in turn (a 24 ps step against a 10 ps window); the loop now stops at the first change of side (fourth_pass.rst)
59,attribute_slice,final,5.1,0.0,4.1,0,6585.0,0.534,NA,0.9,80.352x216.000,ECO stage again on run 56's route aiming 30 ps above setup and 14 ps above hold: 36 hold buffers and +30.4 ps on the extracted wires; fresh route 11128 / 1448 / 803 / 74 / 20 / 20 / 0; sign-off PASS with 26 checks passed (setup +5.1 ps at SS and hold +4.1 ps at FF from sign-off); 285040 um; 53.4% of 12465 um2 of free rows (fourth_pass.rst)
60,attribute_cache,6_cts,-73.2,-2573.0,8.0,NA,NA,NA,NA,NA,348.192x278.640,tree stage on run 57 with the balance fixed: band 462.6 ps against the slices' 444.3; -251.6 ps setup and -97.0 ps hold after the tree; setup repair on 25 of 514 endpoints to -73.2 ps; 4776 hold buffers; then legalisation failed (DPL-0036) with u_ordering_table/done_key_q registers unplaced east of the keep-out (fourth_pass.rst)
61,attribute_cache,7_1_global_route,-421.5,-317700.8,-182.4,27096,13203.5,0.649,NA,NA,348.192x289.440,trial of run 57's RTL at a 72.36 um band (tile aspect 1.2029; not 5:4) with run 56's slice views: 57.0% at placement; after the tree -148.6 ps setup and +5.8 ps hold with 4410 hold buffers; global route overflow 27096 (M4 14453 M2 7346 M6 4796); 1709215 um; band wire 84.2 um per um2 of free rows and 129.7 per um2 of cells; 1779 nets past the keep-out placed against 1549 (fourth_pass.rst)
62,attribute_cache,7_1_global_route,-90.4,-11580.0,-15.8,0,13509.3,0.345,83845,NA,348.192x347.760,restructured RTL at a 130.68 um band (tile aspect 1.0012; not 5:4) with run 59's routed slice views: 31.0% at placement (+15.1 ps estimate); tree -27.2 ps setup after repair on 43 of 860 endpoints and 3908 hold buffers; global route without overflow after 3 extra iterations; 1300501 um; band wire 33.3 um per um2 of free rows and 96.3 per um2 of cells; 1168 nets past the keep-out placed (fifth_pass.rst)
63,attribute_cache,7_1_global_route,-89.8,-10288.2,-9.0,0,13492.9,0.345,83101,0.5,348.192x347.760,run 62 again on the RTL with the per-slice reset flop cleared by rst_core_n (71860 synthesized cells): 30.8% at placement (+10.3 ps estimate); tree band 471.9 ps against the slices' 470.7 ps; setup -35.2 ps after repair on 52 of 1052 endpoints and 4573 hold buffers; global route without overflow; 1309009 um; band wire 33.5 um per um2 of free rows and 97.1 per um2 of cells; 1133 nets past the keep-out placed (fifth_pass.rst)
63,attribute_cache,final,-74.3,-4558.4,-0.9,0,13506.0,0.344,NA,3.1,348.192x347.760,ECO stage on the first router iteration's wires (setup -110.6 to -33.9 ps on the worst 49 of 995 endpoints; 740 hold buffers); fresh route 54382 to 0 markers in 31 iterations (1136206 um); sign-off FAIL with 14 passed: routing drc lvs macros clocks pass every design item and fail on stale pending rows; levels fails on the slice report predating the reset fix; open size slack electrical bench coverage mutants gatesim goals; 50.44 mW (fifth_pass.rst)
64,attribute_slice,final,5.1,0.0,4.1,0,6585.0,0.534,NA,0.9,80.352x216.000,sign-off of run 59's final views again after the top RTL's reset fix (the slice report names the top RTL among its inputs): SIGNOFF PASS with 27 checks passed and the same figures (record 19 of 19) (fifth_pass.rst)
65,attribute_cache,6_cts,-95.8,NA,-73.5,NA,NA,NA,NA,NA,348.192x347.760,run 63's flow with a buffer on every output port (21 at placement) and the reset bound's reason updated: placement +10.3 ps; the tree stage stopped once when its script was rewritten while it ran and again by hand after reproducing run 63's tree before repair (sixth_pass.rst)
66,attribute_cache,6_cts,-12.9,-106.5,5.1,NA,NA,NA,NA,NA,348.192x347.760,run 65 with 56 clock gates split into 394 clones before the tree and 1165 balance buffers after it (groups 452.7 to 481.6 ps at 5% and 95% of sinks against 536.1 to 589.1 in run 63); 4660 hold buffers (sixth_pass.rst)
66,attribute_cache,7_1_global_route,-86.3,-7281.2,-27.1,0,NA,NA,NA,NA,348.192x347.760,global route without overflow (1313932 um); first router iteration 54923 markers in 13.8 min on 12 threads (sixth_pass.rst)
66,attribute_cache,7_2_eco,17.1,0.0,1.5,NA,NA,NA,NA,NA,348.192x347.760,ECO on the extracted first-iteration wires (-118.7 / -32.4 ps): 71 hold buffers with the scan enable lifted; setup in three rounds to -24.5 / +8.0 / +17.1 ps; 844 drivers sized for slew; fresh route at 1 marker from iteration 36 to 49 and stopped at the end of the session; no final views and no sign-off (sixth_pass.rst)
67,attribute_slice,5_place,8.3,0.0,NA,NA,NA,NA,NA,NA,80.352x216.000,the slice with the version 2 constraints (make SLICE_SDC_VERSION=2) and each scan chain led by a flop near its scan_in pin (flow/scan_heads.tcl): scan_in setup 92.5 to 126.4 ps at SS with the v2 func SDC (Slice port budgets; runs/seventh_pass.rst)
67,attribute_slice,6_cts,7.3,0.0,5.6,NA,NA,NA,NA,NA,80.352x216.000,2747 hold buffers (2730 in run 59); scan_in setup 32.8 to 71.9 ps and no hold buffer on a scan_in path (seventh_pass.rst)
67,attribute_slice,7_1_global_route,-33.3,-1920.3,4.2,0,NA,NA,NA,NA,80.352x216.000,global route without overflow (372550 um; run 59 -27.4 ps / -1345.5 ps); shift simulation of the ten chains (613 to 620 flops) passes on its netlist; stopped here, the detailed route not sharing the memory with the top's (seventh_pass.rst)
66,attribute_cache,7_2_eco,NA,NA,NA,NA,NA,NA,NA,NA,348.192x347.760,the ECO again with its route bounded at 40 iterations: 1 M3 spacing marker to VSS left (u_candidate_input/_03469_); repairs on the routed database rerouting 401 nets near it (10 markers after 20 iterations) and 192 local nets (103 after 14) stopped as too slow; no final views (seventh_pass.rst)
68,attribute_slice,7_1_global_route,-33.3,-1920.3,4.2,0,NA,NA,NA,NA,80.352x216.000,run 67's flow again from RTL on a new machine (the version 2 constraints and flow/scan_heads.tcl): the same figures at placement (+8.3 ps) after the tree (+7.3 / +5.6 ps) and at global route (372550 um); stages about five times faster than before (eighth_pass.rst)
68,attribute_slice,7_route,NA,NA,NA,0,NA,NA,NA,NA,80.352x216.000,detailed route 11146 / 1207 / 739 / 38 / 28 / 28 / 0 in about 40 min on 8 threads (eighth_pass.rst)
68,attribute_slice,final,8.2,0.0,5.5,0,6595.7,NA,NA,NA,80.352x216.000,ECO on the extracted wires from -7.3 ps (TNS -38.9) and hold +5.1 ps: 694 hold buffers and 141 cells resized to +30.4 ps; fresh route 11510 / 1287 / 980 / 157 / 37 / 12 / 11 / 11 / 5 / 0; signoff/attribute_slice.v2.toml SIGNOFF PASS with 27 checks passed (setup +8.2 ps at SS and hold +5.5 ps from sign-off); 288606 um (eighth_pass.rst)
69,attribute_cache,7_1_global_route,-84.2,-10672.9,-33.8,0,NA,NA,NA,NA,348.192x347.760,trial of the top on run 68's slice views written after its tree (EARLY_SLICE_VIEWS=1; the slices 521.5 ps against the band's 514.4): placement -2.0 ps; after the tree -18.7 ps / hold +3.3 ps with 4180 hold buffers; global route without overflow at 1313891 um; judged here only (eighth_pass.rst)
70,attribute_cache,5_place,6.6,0.0,NA,NA,NA,NA,NA,NA,348.192x347.760,the top of run 66's flow on run 68's routed slice views (version 2) with the ECO's cell-move marker repair and the threshold-swap stage: placement +6.6 ps (eighth_pass.rst)
70,attribute_cache,6_cts,-18.6,-330.6,3.4,NA,NA,NA,NA,NA,348.192x347.760,band 480.4 ps against the slices' 471.1 ps; 4449 hold buffers (eighth_pass.rst)
70,attribute_cache,7_1_global_route,-72.5,-6449.7,-6.2,0,NA,NA,NA,NA,348.192x347.760,global route without overflow (1316807 um); first router iteration 55077 markers in about 20 min on 12 threads (eighth_pass.rst)
71,attribute_cache,7_2_eco,-40.3,-865.2,-1.0,NA,NA,NA,NA,NA,348.192x347.760,ECO stage on run 70's first router iteration: repairs as in run 70 (-94.0 to +20.0 ps; 684 hold buffers); fresh route bounded at 24 iterations ended at 64 markers on 39 nets in one patch of u_candidate_input; a cell-move repair went 6316 ... 255 in nine iterations and was stopped; resumed from the 64-marker route and kept it; figures from the final stage's extraction (ninth_pass.rst)
71,attribute_cache,7_3_vt_swap,-11.3,-25.4,8.4,NA,NA,NA,NA,NA,348.192x347.760,77 threshold swaps; the incremental global-route session destroyed the wires of the 351 nets of the swapped cells (sign-off: 351 nets open); not used (ninth_pass.rst)
72,attribute_cache,7_2_eco,-210.7,-113484.9,-3.1,0,NA,NA,NA,NA,348.192x347.760,ECO stage resumed from run 71's repaired database with a route patch over u_candidate_input (x 40-64 um; y 280-320 um): two sites of padding and M2/M3 reserves 0.65/0.5 there; global route without overflow (1365607 um); fresh route converged with 0 markers after 9 iterations (1 h 12 min); the patch's nets went round it and setup fell (tenth_pass.rst)
72,attribute_cache,7_3_vt_swap,-168.6,-61772.5,-3.1,NA,NA,NA,NA,NA,348.192x347.760,threshold swaps in two sessions: 1634 swaps; 91739 of 91739 routed nets keep their wires (tenth_pass.rst)
73,attribute_cache,7_2_eco,NA,NA,NA,0,NA,NA,NA,NA,348.192x347.760,as run 72 with the padding alone (no raised reserve): global route without overflow (1319938 um); router iterations 55300 and 18034 markers (4659 in the patch box against 5291 in run 71); stopped (tenth_pass.rst)
74,attribute_cache,7_2_eco,-141.9,-59129.3,-4.2,0,NA,NA,NA,NA,348.192x347.760,as run 72 with the raised M2/M3 reserve over x 49-61 um; y 284-316 um only (padding over the whole box): global route without overflow (1347208 um); fresh route converged with 0 markers after 9 iterations (1 h 16 min) (tenth_pass.rst)
74,attribute_cache,7_3_vt_swap,-80.0,-6038.5,-4.2,NA,NA,NA,NA,NA,348.192x347.760,812 threshold swaps in two sessions; every routed net and router patch kept (tenth_pass.rst)
74,attribute_cache,final,-80.0,-6039.0,-24.1,0,13911.0,NA,NA,4.8,348.192x347.760,final views from the threshold swaps; sign-off: SIGNOFF FAIL with 19 checks passed: routing and the design's drc and lvs clean (their pending rows removed); open: size slack electrical bench coverage mutants gatesim goals; 277 slew pins at SS (tenth_pass.rst)
75,attribute_slice,7_1_global_route,-33.3,-1920.3,4.2,0,NA,NA,NA,NA,80.352x216.000,run 68's flow again from RTL on a new machine (slice RTL unchanged): the same figures at global route (372550 um) (eleventh_pass.rst)
75,attribute_slice,7_route,NA,NA,NA,0,NA,NA,NA,NA,80.352x216.000,detailed route 11146 / 1207 / 739 / 38 / 28 / 28 / 0 as in run 68 (eleventh_pass.rst)
75,attribute_slice,final,8.2,0.0,5.5,0,6595.7,NA,NA,NA,80.352x216.000,ECO -7.3 to +30.4 ps and fresh route 11510 / ... / 5 / 0 as in run 68; signoff/attribute_slice.v2.toml SIGNOFF PASS with 27 checks with the shift SDC holding SE on the scan flops alone (26004 timed endpoints against 25958); make slice-v2-timing passes func and shift at SS and FF; exception review func 12979 and shift 13025 endpoints (eleventh_pass.rst)
75,attribute_cache,5_place,9.7,0.0,-14.4,0,11664.7,0.298,80147,0.6,348.192x347.760,the top with the bounded-wait RTL (74047 synthesized cells) on run 75's slice (eleventh_pass.rst)
75,attribute_cache,6_cts,-19.7,-223.6,6.4,NA,NA,NA,NA,NA,348.192x347.760,band 478.8 ps against the slices' 471.5 ps; 5484 hold buffers (eleventh_pass.rst)
75,attribute_cache,7_1_global_route,-102.3,-28957.9,-10.0,0,NA,NA,NA,NA,348.192x347.760,route patch made at this stage too (padding box widened to x 30-64; y 266-320 um; 1451 of 5272 cells moved; reserve over x 49-61; y 284-316 um): global route without overflow (1294471 um); first router iteration 48488 markers (eleventh_pass.rst)
75,attribute_cache,7_2_eco,-28.6,-384.8,-2.9,0,NA,NA,NA,NA,348.192x347.760,ECO repairs on the patched first iteration's wires -126.1 to +13.8 ps in three rounds (224 hold buffers); patch again (69 cells moved); global route 1298694 um; fresh route converged with 0 markers after 8 iterations (47821 / 12976 / 11201 / 637 / 76 / 31 / 31 / 0; about 55 min) (eleventh_pass.rst)
75,attribute_cache,7_3_vt_swap,-12.7,-45.2,-2.9,NA,NA,NA,NA,NA,348.192x347.760,216 threshold swaps in two sessions; 89791 of 89791 routed nets keep their wires (eleventh_pass.rst)
75,attribute_cache,final,-12.7,-45.2,8.4,0,NA,NA,NA,NA,348.192x347.760,final views from the threshold swaps (the flow's final report; sign-off's figures in eleventh_pass.rst) (eleventh_pass.rst)
76,attribute_cache,7_4_hold_eco,-0.2,NA,6.1,0,NA,NA,NA,NA,348.192x347.760,trial last ECO on run 75's threshold swaps: 69 hold buffers; 5 slew buffers; 31 SLVT flops; stage's own timing before routing; global route 1297585 um; router iteration 0 48271 violations; stopped when the machine was shut down; no database (twelfth_pass.rst)
77,attribute_slice,final,8.2,0.0,23.2,0,NA,NA,NA,NA,80.352x216.000,run 75's flow rebuilt from the committed files (d6f6d20) on a new machine: ECO -7.3 to +30.4 ps; final report +8.19 / +23.22 ps; signoff/attribute_slice.v2.toml SIGNOFF PASS with run 75's figures (twelfth_pass.rst)
77,attribute_cache,5_place,9.7,0.0,NA,0,NA,NA,NA,NA,348.192x347.760,run 75's flow rebuilt (d6f6d20); stopped in its clock tree for run 78 (twelfth_pass.rst)
78,attribute_cache,5_place,9.8,0.0,NA,0,NA,NA,NA,NA,348.192x347.760,the top on run 77's slice with views written without the SDC's output load; slice views derated 0.88 / 1.08 and 23 / 35 ps more hold / setup uncertainty at the slices' clock pins (twelfth_pass.rst)
78,attribute_cache,6_cts,-14.0,-129.3,2.1,NA,NA,NA,NA,NA,348.192x347.760,after the tree and its repairs (run 75: -19.7 / -223.6 / +6.4); before repairs -296.5 / -82.1 (twelfth_pass.rst)
78,attribute_cache,7_1_global_route,-81.2,-26630.5,-11.4,0,NA,NA,NA,NA,348.192x347.760,route patch at this stage (1471 of 5248 cells moved): global route without overflow (1294078 um; run 75: -102.3 / -28957.9 / -10.0 at 1294471 um) (twelfth_pass.rst)
78,attribute_cache,7_2_eco,NA,NA,NA,0,NA,NA,NA,NA,348.192x347.760,on the first router iteration's wires (48031 markers) -123.9 / -22.3 ps before repairs (run 75: -126.1); 218 hold buffers; setup rounds to -35.9 / +2.8 / +20.0 ps (run 75: +13.8); stopped in its fresh route at the landing; no database (twelfth_pass.rst)
