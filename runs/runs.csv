run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
lane_first_synthesis,fb22bb1,txeq_lane,synthesis,,,,,,1525.2,10004,lane_first_synthesis.rst
lane_placement,d90e4b8,txeq_lane,placement (ideal clocks),0.034,0.000,-0.0004,,,1681,10792,lane_placement.rst
top_placement,b634778,txeq,placement (ideal clocks),0.142,0.000,0.0219,,,,15648,top_placement.rst
lane_cts,1239bd2,txeq_lane,clock tree,0.0167,0.000,0.0102,,,,11229,lane_back_end.rst
lane_grt,1239bd2,txeq_lane,global route,0.0116,0.000,0.0102,0,,,,lane_back_end.rst
lane_route,1239bd2,txeq_lane,detailed route (extracted),0.0223,0.000,0.0075,0,0,1705,11241,lane_back_end.rst
lane_signoff,5d771b7,txeq_lane,sign-off (whole run),0.0188,0.000,0.0099,0,0,1705,11241,lane_signoff.rst
top_cts,f997855,txeq,clock tree,0.0959,0.000,0.0079,,,,21508,top_back_end.rst
top_grt,f997855,txeq,global route,0.0663,0.000,0.0102,0,,,21542,top_back_end.rst
top_route,ba8e58d,txeq,detailed route (extracted),0.152,0.000,0.0078,0,0,,21542,top_back_end.rst
top_eco,9baeb52,txeq,ECO on the routed database,0.152,0.000,0.0090,0,0,,21680,top_signoff.rst
top_signoff,9baeb52,txeq,sign-off (whole run),0.152,0.000,-0.0065,0,470,78337,21680,top_signoff.rst
top_rebuild_grid_probe,856c119,txeq,grid alone (DRC on 160 windows),,,,,0,,,top_rebuild.rst
top_rebuild_route,ae39028,txeq,detailed route (extracted),0.1478,0.000,-0.0014,0,0,37086,20104,top_rebuild.rst
top_rebuild_signoff,3b3ae8e,txeq,sign-off (whole run; ECO off),0.1477,0.000,-0.0071,0,0,78337,20104,top_rebuild.rst
top_eco_tries,cd689e8,txeq,ECO tries on the route of ae39028 (shift hold at FF before repair; route left 16 to 23 violations),,,-0.0065,0,,,20104,top_eco_tries.rst
make_signoff_clean_clone,de80c54,both,make signoff from a clean clone (one go; 11347 s),0.1477,0.000,-0.0071,0,0,78337,20104,top_eco_tries.rst
top_eco,fcd348a,txeq,ECO on the routed database (eco4; every wire routed again),,,,0,0,,20412,top_eco_tries.rst
top_eco_signoff,fcd348a,txeq,sign-off (whole run),0.1483,0.000,0.0027,0,0,78337,20412,top_eco_tries.rst
bench_mutants,fbcf22d,both,bench mutant runs at the default draw and with seed 2,,,,,,,,bench_mutants.rst
make_signoff_2d19a7b,2d19a7b,both,make signoff from a clean clone on 10 threads (lane passed; the top stopped at its ECO route with DRT-0206 after 25 violations on the kept clock trunk),,,,0,0,78337,21073,top_closure.rst
top_closure_eco,faa824f,txeq,ECO on the route of make_signoff_2d19a7b (20 hold buffers; 171 nets with the clock trunk routed again; clean in 6 iterations),,,,0,0,78337,21093,top_closure.rst
lane_closure_signoff,8219bd1,txeq_lane,sign-off (whole run) on the lane of make_signoff_2d19a7b,0.0188,0.000,0.0099,0,0,2799.4,11241,top_closure.rst
top_closure_signoff,8219bd1,txeq,sign-off (whole run) on the layout of top_closure_eco,0.1479,0.000,0.0020,0,0,78337,21093,top_closure.rst
release_1_0,87e901e,both,make signoff from a clean clone on 10 threads (one go; 12696 s; all 10 steps passed),0.1479,0.000,0.0020,0,0,78337,21093,release_1_0.rst
release_1_0,87e901e,txeq_lane,sign-off (whole run and --release) in the clean clone of make signoff,0.0188,0.000,0.0099,0,0,2799.4,11241,release_1_0.rst
release_1_0,87e901e,txeq,sign-off (whole run and --release) in the clean clone of make signoff,0.1479,0.000,0.0020,0,0,78337,21093,release_1_0.rst
eco_1_1,b7cadb0,txeq_eco,make signoff-eco from a clean clone on 10 threads (7383 s; ECO 2461 s; sign-off 30 passed with record failed; idle ratio and level figures and top scan steps failed on their scripts),,,,0,0,78337,,release_1_1_eco.rst
eco_1_1_record,5da0b49,txeq_eco,make signoff-eco steps to the ECO from a clean clone of 19bf8af on 10 threads (ECO 2884 s; same lists as eco_1_1) and sign-off --record (SIGNOFF PASS; 30 passed),0.1479,0.000,0.0094,0,0,78337,,release_1_1_eco.rst
eco_1_1_held,9e83aa1,txeq_eco,make eco THREADS=4 ECO_HOLD_TRUNK=2 on a copy of eco_1_1_record's build from its prerepaired database (4847 s; route 43 min); sign-off clocks and slack only,0.1479,0.000,0.0084,,,,,release_1_1_eco.rst
release_1_1,19a1aa0,both,make signoff-eco from a clean clone on 10 threads (one go; 9577 s; all 12 steps passed),0.1479,0.000,0.0094,0,0,78337,21178,release_1_1.rst
release_1_1,19a1aa0,txeq_lane,sign-off (whole run and --release at the default draw and --seed 2) in the clean clone of make signoff-eco,0.0188,0.000,0.0099,0,0,2799.4,11241,release_1_1.rst
release_1_1,19a1aa0,txeq_eco,sign-off (whole run and --release) in the clean clone of make signoff-eco,0.1479,0.000,0.0094,0,0,78337,21178,release_1_1.rst
release_1_0_check,c9e5436,both,make signoff from a clean clone on 10 threads on a new build machine (one go; 5814 s; all 10 steps passed; figures as release_1_0 but power 113.17 mW and idle ratio 5.16% with the lane's own full load),0.1479,0.000,0.0020,0,0,78337,21093,release_1_0_check.rst
ci_c9e5436,c9e5436,both,.ci/run on a clean clone with an empty environment and CI_THREADS=5 (passed; 1070 s),,,,,,,,release_1_0_check.rst
eco_1_1_held_full,c9e5436,txeq_eco,make signoff-eco THREADS=4 ECO_HOLD_TRUNK=2 from the eco step on a copy of release_1_0_check's build (8662 s; all 9 steps passed; SIGNOFF PASS 31 with record; trunk wires kept),0.1479,0.000,0.0084,0,0,78337,21178,trunk_held.rst
ci_3e14858,3e14858,both,.ci/run on a clean clone with an empty environment on all 15 threads (passed; 695 s),,,,,,,,release_1_0_check.rst
function_1_2,a9fc58a,txeq_eco,signoff --only lock/design/bench/coverage/mutants on the patched sources (-j 5; all passed; reset_qtr_word fails on release 1.1's RTL in all 24 cases),,,,,,,,release_1_2.rst
release_1_2_base,8a1fc2d,both,make lane-finish and make top-route-all from a clean clone on 10 threads (925 s and 9012 s; release 1.0's flow),,,,,,,,release_1_2.rst
release_1_2,a9fc58a,txeq_lane,sign-off --release at the default draw and --seed 2 (-j 2 each; SIGNOFF PASS 28; 50 of 50 mutants caught in each),0.0188,0.000,0.0099,0,0,2799.4,,release_1_2.rst
release_1_2,9c24c1b,txeq_eco,make signoff-eco THREADS=14 on a build seeded by release_1_2_base (ECO passed in 6598 s: 90 cells added and 347 nets rerouted by its list; sign-off step SIGNOFF ERROR on --release with --record; whole run then with --record SIGNOFF FAIL: 29 passed; slack failed with setup -288 ps on 146 endpoints),-0.2878,,0.0094,,,78337,,release_1_2.rst
release_1_2b_base,afb4d74,both,make lane-finish and make top-route-all from a clean clone on 10 threads (466 s and 3051 s; release 1.0's flow),,,,,,,,release_1_2b.rst
release_1_2a,690dc7a,txeq_eco,make signoff-eco THREADS=14 --record (ECO about 43 min: 90 cells added and 347 nets rerouted by its list; sign-off with the bound named by the port's registers FAIL: setup -95.2 ps on 28 endpoints in the tap store's write data),-0.0952,,0.0094,,,78337,,release_1_2b.rst
release_1_2b,fbd3506,txeq_eco,make signoff-eco THREADS=14 SIGNOFF_ECO_FLAGS=--record (all 13 steps passed in 1892 s with the flow and the ECO up to date; SIGNOFF PASS 30) then sign-off --release -j 6 (SIGNOFF PASS 31; record 23 of 23),0.1479,,0.0094,,0,78337,,release_1_2b.rst
ci_1aff900,1aff900,both,.ci/run on a clean clone with an empty environment on all 15 threads (14 of 14 steps passed in 947 s),,,,,,,,release_1_2b.rst
reset_limit,041afc9,txeq_eco,probe of the handshake block check's model held to the reset limit by assumptions with the generator's assertions kept (no limit FAIL at step 38; 4 and 1 edges with the third reset counted at the release or the assertion PASS in 203 s and 369 s with all covers reached; 4 edges counted at the release only FAIL at step 70),,,,,,,,reset_limit.rst
ci_3421d3c,3421d3c,both,.ci/run on a clean clone with an empty environment on all 15 threads (14 of 14 steps passed in 779 s),,,,,,,,reset_limit.rst
