run,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cells,area um2,note
synth_four_lanes_first,584c674,synthesis,,,,,,213974,43772,"Four lanes gave about 53,000 cells a lane, so LANES was set to 2."
synth_four_lanes_flow,584c674,synthesis,,,,,,273580,,"The flow's synthesis at four lanes, with every register kept, confirmed two lanes."
place_two_lanes_first,cf9eee8,placement,17.9,0.0,,,,108826,,"119,698 placed instances on the 232 um L. Ideal clocks."
groute_rate_column,before cbcabae,global route,23.9,0.0,-0.6,318,,130299,26312,Rate tables stacked at the notch's corner. Edges over M6's reserve above the column.
groute_rate_apart,before cbcabae,global route,14.8,0.0,5.2,484,,,,"Tables 10 um off the corner and 8 um apart. Crowding moved, not cured."
groute_m6_reserve,before cbcabae,global route,16.8,0.0,2.1,9,,,,10% of M6 held back in place of 25%. Kept.
groute_reserve_20,before cbcabae,global route,15.2,0.0,0.2,2,,,,20% held back on M2 to M7.
groute_reserve_15,before cbcabae,global route,29.0,0.0,0.1,3,,,,15% held back. Not kept.
groute_corner_18,before cbcabae,global route,13.7,0.0,5.3,3,,,,Tables 18 um off the corner and 6 um apart. Kept.
groute_density_060,before cbcabae,global route,13.2,0.0,6.4,48,,,,Placement density 0.60 spread cells into the elbow. Not kept.
groute_routability,before cbcabae,global route,17.3,0.0,4.2,0 (5 in reserve),,,,Placement aimed at congestion too. Kept. Overflow now counted against the real tracks.
route_first,before cbcabae,detailed route,16.1,0.0,5.1,0 (5 in reserve),262,125100,25794,All markers where the coefficient pins meet M5's notch obstruction. 68 supply pins on no net.
route_first_clean,8015fc8,GDS and views,33.6,0.0,5.1,0 (6 in reserve),0,125721,25823,"FF setup +231.2 ps, SS hold +18.9 ps. Antenna 0. Sign-off run found scan_in[0] unbuffered."
signoff_slack_first,8015fc8,sign-off slack and electrical,38.9,,-3.8,,,,,Shift hold from scan_in[0] at FF and a removed port buffer. 34 of 36 slack items passed.
route_clean,f26393c,GDS and views,28.6,0.0,4.7,0 (7 in reserve),0,125390,25783,"FF setup +236.1 ps, SS hold +16.4 ps. Antenna 0. 16 chains of 1,323 and 1,324 flops."
signoff_slack_clean,f26393c,sign-off slack and electrical,34.8,,4.9,,,,,"All 36 slack and 13 electrical items passed, func and shift at SS, TT and FF."
signoff_first_whole,f26393c,whole sign-off,34.8,0.0,4.9,,7,104721,25620,"SIGNOFF FAIL: crossings (fixed in the configuration), IR drop 9.0%/9.6%, 7 M5 spacing markers at the coef pins, no record row."
grid_bumps_notch_fence,403960b,GDS and views,23.1,0.0,4.1,0 (2 in reserve),0,124493,25777,"M7 every 10.8 um, M8 2.0 um every 8 um, M9 4.0 um every 12.5 um under the bumps. M5 fenced under the notch edge between the pins."
signoff_ir_grid,403960b,"sign-off ir, grid and routing",,,,,0,,,"Static drop 1.80% on VDD and 1.85% on VSS (12.6 and 13.0 mV). Grid 7 of 7. No routing rule fault."
signoff_slack_grid,403960b,sign-off slack and electrical,27.3,,5.0,,,,,"All 36 slack and 13 electrical items passed, func and shift at SS, TT and FF."
signoff_second_whole,4c233ef,whole sign-off,27.3,0.0,5.0,0,0,104721,,"28 groups passed; IR 1.85%; only the stale record pending row failed, removed afterwards."
signoff_timing_shift,4c233ef,sign-off timing groups,27.3,,5.0,,,,,"Shift with both clocks in phase: all timing groups passed, lockup step hold +4.897 ns at FF."
groute_traceback_gates,f3ee12f,global route,16.2,,5.9,1,,,,"One edge over its tracks at the elbow after the traceback gates; kept out of the corner next."
route_elbow_keepout,0dc496d,detailed route,22.8,0.0,4.6,0,0,,25842,"Soft 8 x 12 um blockage at the notch's inner corner: no overflow, 4 edges into the reserve."
signoff_third_whole,6c17b4a,whole sign-off,28.5,0.0,4.5,0,0,105841,18657,"SIGNOFF PASS, 30 groups, --record; IR 1.80%; 70.4 mW; 12 faults caught."
release_fresh_clone,fa18ccb,whole sign-off from a fresh clone,28.5,0.0,4.5,0,0,105841,18657,"make signoff with an empty build: SIGNOFF PASS, record 16 of 16, views byte-equal to the committed ones."
release_1_0,09256c7,whole sign-off with --release,28.5,0.0,4.5,0,0,105841,18657,"SIGNOFF PASS, 31 passed, nothing pending."
eco_1_1_first,9e20196,ECO stage on the 1.0 routed database,22.9,0.0,4.6,0,0,119957,18667,"78 cells added (68 of the change, 10 repair), 0 moved, 130 nets routed again; the flow's own timing, before 22.8 ps setup and 4.6 ps hold."
signoff_1_1_first,534e9de,whole sign-off of 1.1,28.6,0.0,4.9,0,0,106252,18667,"SIGNOFF FAIL: parasitics, power and IR on unescaped names of the new flops; faults on a configuration edited during the run; 3 mutant survivors."
signoff_1_1_second,a7808c3,whole sign-off of 1.1 with --record,28.6,0.0,4.3,0,0,106252,18667,"SIGNOFF PASS, 31 passed; frozen 78 added, 0 removed or moved, 137 nets rerouted; IR 1.80%; 70.4 mW; mutants 30 of 30 and 19 of 20."
ci_1_1,a7808c3,CI from a fresh clone,22.9,0.0,4.6,0,0,119957,18667,".ci/run with an empty home: passed in 13.2 minutes, with the 1.1 lock, design and bench groups and the ECO's route check."
release_1_1_fresh_clone,bc14487,make signoff SIGNOFF_FLAGS=--release from a fresh clone,28.6,0.0,4.3,0,0,106252,18667,"Release runs of both levels: SIGNOFF PASS bistort_dqe (31 passed) and bistort_dqe_1_1 (32 passed), record 16 of 16 each, 77 minutes."
release_1_1_plain_make,bc14487,make signoff from a fresh clone,28.6,0.0,4.3,0,0,106252,18667,"SIGNOFF PASS bistort_dqe (31 passed) and bistort_dqe_1_1 (32 passed), record 16 of 16 each, 82 minutes."
v2_place_first,e8e0251,placement,-22.9,-87.5,13.7,,,119597,25210,"First 2.0 placement at 833 ps: eight endpoints in lane 0's trellis miss (position taps to edge costs); every F stage and both loops meet (runs/v2_place_first.rst)."
v2_route_first,e8e0251,detailed route,18.3,0.0,3.4,0,0,130027,26164,"First 2.0 route, no RTL change: clk global skew 64.7 ps at SS, 4 hold buffers on two template-to-rate paths, spares 0.41%."
v2_signoff_slack_first,e8e0251,sign-off slack and electrical,21.3,,3.7,,,,,"All 36 slack and 13 electrical items passed on the first 2.0 route."
v2_tree_trials,,detailed route,15.5,,-1.1,0,,,,"Five tree settings in build folders of their own (bound 15 and 8 ps, clusters of 64, two tree repairs): global skew 54.0 to 62.0 ps; the bound of 8 ps taken (runs/v2_closure.rst)."
v2_route_closed,479e543,detailed route,10.9,0.0,7.1,0,0,133519,26542,"Bound 8 ps, BUFx12f at the SRAM clocks, hold margin 8 ps, hold buffers kept off the loops, 107 spare clusters: global skew 57.0 ps, no hold buffer on a loop path."
v2_signoff_slack_closed,479e543,sign-off slack and electrical,16.8,,6.2,,,,,"All 36 slack and 13 electrical items passed."
v2_slvt_loops_trial,,detailed route,16.9,0.0,6.7,0,,,,"SLVT on every LVT cell of the 32 worst loop paths (556 cells): loop slack 42.2 ps against 45.4 ps, a hold buffer back on a loop path; left out."
v2_signoff_whole_killed,ebe18b9,whole sign-off,,,,,,,,"Killed by the kernel's out-of-memory handler after 11 minutes, when a rebuild of 1.0 and 1.1 was started beside it; run again alone."
v2_signoff_whole_killed_2,ebe18b9,whole sign-off,,,,,,,,"Run alone with the default parallelism: killed by the out-of-memory handler after 8 minutes, the run holding 25 GB; 13 groups had passed."
v2_signoff_whole_killed_3,ebe18b9,whole sign-off -j 4,,,,,,,,"Killed by the out-of-memory handler after 24 minutes, while four compilers of the gate-level bench took 8 GB each beside the run's 20 GB; make signoff now runs 2.0 on two cores."
v2_checks,479e543,own checks of the 2.0 layout,,,,,,,,"make v2_checks passed: route, floorplan with the 2.0 rules, utilization, clock tree, loop slack, Vt mix, shift holds, four-state reset on RTL and netlist, scan shift of 16 chains, equivalence (EQUIVALENT in 34 s), clamp, lane-link checker."
release_2_0_fresh_clone,af58aa9,make signoff SIGNOFF_FLAGS=--release from a fresh clone,16.8,,6.2,0,0,108878,,"1.0 SIGNOFF PASS (31 passed) and 1.1 SIGNOFF PASS (32 passed); v2_checks passed; the 2.0 release run stopped with SIGNOFF ERROR, since a release run cannot write the first record. Builds byte-equal to the working build."
v2_signoff_record,af58aa9,"sign-off bench, size, slack, power, exceptions, constrained, routing with --record, -j 2",16.8,,6.2,,,108878,,"7 groups passed, 11 figures recorded; power 77.8 mW at the workload; 88 minutes. No whole 2.0 run has printed SIGNOFF PASS."
v2_signoff_release_stopped,02a47e5,"signoff run --release -j 2 on the release build",,,,,,,,"Stopped after 51 minutes so that the fresh-clone make signoff could run alone: rebuilt, lock, size, structure, grid, placement, design, frozen, crossings, lvs (7 of 7, first pass on 2.0) and equiv (46 minutes at -j 2) had passed."
release_2_0_fresh_clone,02a47e5,make signoff SIGNOFF_FLAGS=--release from a fresh clone,16.8,,6.2,0,0,108870,19359,"1.0 SIGNOFF PASS (31) and 1.1 SIGNOFF PASS (32), byte-equal builds; 2.0 release run SIGNOFF FAIL on record alone (31 passed, frozen passing): die, core and cell area not yet recorded. IR 2.10%/1.62%, DRC 0, LVS 7 of 7, 4 of 4 planted faults caught. 260 minutes in all (runs/release_2_0.rst)."
v2_record_area,02a47e5,"sign-off placement group with --record",,,,,,,19359,"Wrote die_area_um2 53804, core_area_um2 52806.7 and cell_area_um2 19358.8 for 2.0 into runs/signoff.csv (31 s)."
release_2_0,82faa73,"signoff run --release -j 3 on the fresh build",16.8,,6.2,0,0,108870,19359,"SIGNOFF PASS bistort_dqe_2_0: 32 passed, frozen passing, record 16 of 16; 96 minutes, at most 36 GB in use in one-minute samples."
ci_2_0,19b8a74,.ci/run from a fresh clone with an empty home,10.9,0.0,7.1,0,0,,,"make ci with the 2.0 groups and the 2.0 flow through detailed routing: passed, 20.3 minutes."
release_fresh_clone_all_levels,99d5a8f,make signoff SIGNOFF_FLAGS=--release from a fresh clone,16.8,,6.2,0,0,108870,19359,"SIGNOFF PASS bistort_dqe (31), bistort_dqe_1_1 (32) and bistort_dqe_2_0 (32) in one make run of 227.8 minutes, make exit 0; record 16 of 16 each; 2.0 frozen passing; all final DEFs and GDS byte-equal to the released ones (runs/release_2_0.rst)."
eco_2_1,308d30d,metal-only ECO on the 2.0 final database,10.9,0.0,7.1,0,0,108870,19359,"15 spare cells connected, 36 nets routed again in 19 s, 0 DRC and 0 antenna; frozen 6 of 6 with 0 cells added, removed, resized or moved (runs/eco_2_1.rst)."
record_2_1,5e3da73,signoff run --record of nine groups,16.8,,6.2,0,0,108477,19359,"14 figures written to runs/signoff.csv; 54 minutes."
release_2_1_first,6c6f0c4,signoff run --release (stopped),,,,,,,,"design group failed: 14 bench runs against sign-off's twelve; stopped after 30 minutes (runs/release_2_1.rst)."
release_2_1,ca5ba85,signoff run --release -j 3,16.8,,6.2,0,0,108477,19359,"SIGNOFF PASS bistort_dqe_2_1: 32 passed; frozen 6 of 6, record 16 of 16, faults 4 of 4; 116 minutes, at most 41.2 GB in use in one-minute samples (runs/release_2_1.rst)."
ci_2_1,2b8e339,.ci/run from a fresh clone with an empty environment,10.9,0.0,7.1,0,0,,,"make ci with the 2.1 groups, the 2.0 fill and the 2.1 ECO stage: passed, 19.0 minutes; 2.1 final DEF byte-equal to the release build's."
v2_2_place_regions,,placement (stopped),,,,,,,,"2.2 regions at 2.0's 65% density did not fit: the shared corner had 1,427 um2 for its 2,589; the region density is 70% in 2.2 (runs/v2_2_layout.rst)."
v2_2_route_first,ff879d0,detailed route,10.5,0.0,7.3,0,0,144143,28362,"First 2.2 layout: clk spread 69.3 ps at SS against 60, one spare flop resized by repair, utilization 68.3% placed and 72.1% routed."
v2_2_signoff_slack_first,ff879d0,sign-off slack and electrical,15.9,,7.0,,,,,"All 36 slack and 13 electrical items passed on the first 2.2 layout."
v2_2_tree_trials,,detailed route,22.0,,7.4,0,,,,"Tree bounds on the first netlist in build folders of their own: 5 and 10 ps gave a clk spread of 69.1 ps, 12 and 15 ps 57.0 ps with setup +8.4 and hold +5.4 ps."
v2_2_route_priority,,detailed route,22.2,0.0,0.5,0,0,144687,28543,"Netlist with the 32x32 loader priority, working tree before f15c484: clk spread 72.7 ps at a bound of 12 ps, and the same tree at 8 ps."
v2_2_signoff_slack_priority,,sign-off slack and electrical,26.0,,0.3,,,,,"Hold +0.3 ps on the write data of lane 1's first coefficient buffer, whose clock buffer stood 36.5 um from its leaf."
v2_2_route_sram_leaf,,detailed route,10.2,0.0,0.2,0,0,145534,28588,"SRAM clock buffers beside their leaf buffers: clk spread 65.4 ps; hold +8.3 ps after global route and +0.2 ps after detailed routing."
v2_2_route_hold14,,hold repair after routing,11.4,0.0,8.2,0,0,153385,29217,"Hold margin 14 ps before the tree and 8 ps after routing: about 6,000 more hold buffers before routing and 2,209 cells added after it; not kept."
v2_2_route_final,f15c484,hold repair after routing,10.2,0.0,6.6,0,0,147086,28706,"Margin 8 ps before the tree and 5 ps after routing: 1,552 hold buffers added and 136 cells resized after routing, 0 DRC, 0 antenna; clk spread 65.4 ps."
v2_2_signoff_slack_final,f15c484,sign-off slack and electrical,16.2,,5.2,,,,,"All 36 slack and 13 electrical items passed on the kept 2.2 layout."
record_2_2,f54106e,"signoff run --record of nine groups, -j 2",16.2,,5.2,0,0,116341,21523,"Size, placement, parasitics, slack, power, routing, bench, exceptions and constrained passed; 14 figures written to runs/signoff.csv; power 78.03 mW; 69 minutes."
ci_2_2,5a7e940,.ci/run from a fresh clone with an empty environment,,,,,,,,"make ci with the 2.2 lock, design, bench, mutants and coverage groups, the 2.2 flow with its route check, floorplan check and its test, and the 2.2 early sign-off: passed, 24.2 minutes."
release_2_2,a6b4dbd,"signoff run --release -j 2",16.2,,5.2,0,0,116341,21523,"SIGNOFF PASS bistort_dqe_2_2: 32 passed; frozen passing, record 16 of 16, faults 3 of 3, IR 2.11%; 144.5 minutes, at most 33.8 GB in use in one-minute samples (runs/release_2_2.rst)."
