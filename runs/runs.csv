run,level,stage_reached,setup_slack_ps,tns_ps,hold_slack_ps,overflow,drc,utilization_pct,cells,area_um2,run_time_min,note
tile_place_1,rtu_tile,3_3_place,-121.3,-36659.6,-0.1,,,58.3,60962,8526,16.4,first full tile; SLVT 28.3% (swap step faulty); hold at ideal clock
tile_flat_1,rtu_tile,3_3_place,47.6,0,0.4,,,56.3,57046,8232,14.8,control modules merged at synthesis; earlier RTL than tile_place_2; SLVT 24%
tile_place_2,rtu_tile,3_3_place,18.3,0,-0.2,,,55.9,57111,8181,13.8,control modules merged; re-pipelined refine cull; SLVT 22.4%; ideal clock
top_place_1,rtu_top,3_3_place,-53.2,-680.3,-2.1,,,7.3,57795,9243,16,tile views from placement (estimate); routability-driven placement stopped and replaced; 24 unconstrained endpoints behind tile req_slot[2]
top_route_1a,rtu_top,4_1_route (3 congestion iterations),,,,533,,7.3,57795,9243,6,diagnostic route with -allow_congestion; overflow one track per gcell at the west end
top_route_1,rtu_top,4_1_route,-481.7,-230950.2,-0.5,0,,7.3,57795,9243,38.2,make top-route from global placement; global route 20.8 min with 15 extra iterations; timing with global-route parasitics
ci_flow_1,rtu_tile,3_1_global,32.9,0,0.2,,,56.7,56965,,13.5,make ci-flow from synthesis on the current RTL; checks and fault test pass; early sign-off PARTIAL
top_place_2,rtu_top,3_3_place,-155.1,,-14.8,,,64 (macros included),67396,10606,25,RTL 5e57479; all 59 failing endpoints are l1_req_addr upper bits from the miss-queue head; hold at ideal clock
top_place_3,rtu_top,3_2_repair,-169.8,,-13.0,,,,,,20,extra node-base register stage in the miss queue; no gain; change dropped; RTL not committed
top_place_4,rtu_top,3_3_place,16.1,0,-14.0,,,64 (macros included),68128,207249 (macros included),24,RTL bc1818d; miss-queue entries hold the whole address; no failing endpoint; hold at ideal clock; SLVT 17.8%
tb_mutants,rtu_top,mutants,,,,,,,,,13,RTL f1d33eb + bench ca6db3c; 29/30 and 15/20; six survivors equivalent at the ports
tile_route_1,rtu_tile,5_1_route_global (5_2_route started),0.1,0,7.4,0,,63,66253,9155,95,clock tree +1.3/+4.7 ps; skew 127 ps at SS; detailed route killed by memory in pass 2 and restarted
top_final_1,rtu_top,4_1_cts (5_1_route_global started),-216.1,-70390.2,-228.6,,,65,79937,208565 (macros included),40,RTL f1d33eb; tile views from the tile's global route; five clock branches; 8867 hold buffers then stopped at the limit
ci_3,rtu_tile,3_1_global,,,,,,,,,24.5,.ci/run on a clean clone of 0f40a07 with an empty HOME; passed while the tile and top were routing
idle_cts_1,rtu_top,check-idle-power,,,,,,,,,18,top 4_1_cts and tile 5_1_route_global with placement parasitics; idle 15.7 mW against load 187.8 mW (8.4%)
ci_4,rtu_tile,3_1_global,,,,,,,,,16,.ci/run on a clean clone of de35feb with an empty HOME; passed beside the first stages of both levels
tile_route_2,rtu_tile,6_final (trial route of two router passes),-29.4,-276.8,1.6,0,9437,62.2,66287,9105,109,RTL c4b7192 with de35feb flow; registers within 30 ps of the mean; full route stopped at 7739 violations in its fourth pass; figures from signoff_tile_2
top_route_2,rtu_top,5_1_route_global (stopped with overflow),-263.3,-42408.6,-343.5,17,,65 (macros included),82471,208791 (macros included),208,RTL f1d33eb on tile views of 4_1_cts; registers -206.6 to +239.8 ps of the mean; 9096 hold buffers; overflow where the west end meets the spine
signoff_tile_1,rtu_tile,signoff (e245606 final),-5.8,,-18.4,,558,62.6,66287,9105,18,SIGNOFF FAIL; 7 checks could not read the netlist; 46758 nets without parasitics
signoff_tile_2,rtu_tile,signoff (8843292 final),-29.4,-276.8,1.6,,558,62.6,66287,9105,31,SIGNOFF FAIL on slack structure rtl gatesim mutants routing drc lvs record; 18 checks pass; IR 0.048%
ci_5,rtu_tile,3_1_global,,,,,,,,,17,.ci/run on a clean clone of 000b8c3 with an empty HOME; passed beside the tile's second sign-off run
tile_route_3,rtu_tile,6_final (six router passes),18.7,0,7.9,0,2,62.8,67279,9242,147,pin band at 60% density in global placement; router passes 23289/4326/3290/69/2
signoff_tile_3,rtu_tile,signoff (3464332 final),5.3,0,1.9,,0,63.2,67279,9189,54,SIGNOFF FAIL on routing alone (2 router violations); every other check passes once its pending row is removed; IR 0.050%
top_route_3,rtu_top,5_2_route (two router passes),-106.4,,-35.5,0,5144,65 (macros included),,,,RTL 1aa944e; H-tree to eight taps with gate clones; no overflow after 13 extra iterations; setup and hold at global route after repair
ci_6,both,3_1_global (tile),,,,,,,,,35,.ci/run on a clean clone of 919f726 with an empty HOME beside two flow runs; coverage joins the bench and mutants
top_route_3_final,rtu_top,6_final (trial route of two router passes),-139.6,,-71.7,0,5144,65 (macros included),,,,RTL 1aa944e; final report on placement estimates; GDS written with the twelve tiles merged; SLVT 14.75%
signoff_top_1,rtu_top,signoff (22bbcc6 configuration; top_route_3 final),,,,,,,,,,cut off with its machine; structure and equiv pass after configuration fixes; gatesim fails on the final netlist in reset; slack routing drc lvs not reached
flat_timing_1,both,check-flat-timing (tile_route_3 and top_route_3 final),-868.5,,-20.8,,,,,,,scan_out in functional mode worst; functional paths to -344 ps; skew 202.3 ps at SS and 121.0 ps at FF; scan shift intact on the routed top
tile_route_4,rtu_tile,6_final (six router passes; route repair stopped on DRT-1231),18.7,0,7.9,0,2,62.8,67279,9189,123,rebuilt from a clean checkout at 902b6f5; placement tree and global route repeat to 0.1 ps; router passes 23289/4326/3290/177/69/2 at twelve threads
signoff_tile_4,rtu_tile,signoff (f2fa7c1 build of tile_route_4),5.3,0,1.9,,0,63.2,67279,9189,46,SIGNOFF OPEN with routing alone open (the same 2 M3 violations); 25 checks pass; figures equal runs/signoff.csv
top_route_4,rtu_top,5_1_route_global (hold repair not finished),-10.5,,-54.2,0,,,,,,f2fa7c1; setup after the setup repair and hold where the hold repair stalled (before repair -270.1 and -112.8); tree -86.3/-13.5 ps with 2984 hold buffers; registers -38.2 to +74.6 ps of the mean; repair at -54.2 ps when stopped
top_route_5,rtu_top,5_1_route_global,-164.8,-3526.4,-45.0,0,,65,,209307,75,add5d47 on the 4_1_cts of top_route_4; port budgets read again after global route (reference at the mean: 1033.0 ps SS and 653.5 ps FF); before repair -534.0/-61.8; setup repair to -118.4; hold repair one pass to -26.0 with 66 buffers; no overflow after 14 extra iterations
top_route_5_final,rtu_top,6_final (trial route of two router passes),-87.1,-5431.6,-67.5,0,5461,65,,209307,62,54bc25b; router 36643 then 5461 violations in 53 min at twelve threads; final report on placement estimates; GDS with the twelve tiles merged; SLVT 14.97%
flat_timing_2,both,check-flat-timing (tile_route_4 and top_route_5 final),-1483.4,-17806.0,-56.6,,,,,,,scan_in and lockup latches into SI pins timed in functional mode worst; functional paths to -137.3 ps; hold on the L1 fill port; skew 213.6 ps at SS and 123.0 ps at FF (147.8 and 75.8 across tile boundaries)
idle_routed_1,both,check-idle-power (tile_route_4 and top_route_5 final),,,,,,,,,25,both levels routed and extracted; idle 22.187 mW against load 203.417 mW (10.91%); passes the 15% bar
signoff_top_2,rtu_top,signoff (54bc25b; top_route_5 final),-393.3,,-37.8,,,,,,,first top run to reach timing lvs and drc; 19 groups pass incl. gatesim 24/24 and power; size lvs electrical slack clocks ir (2.47%) drc open; routing not reported when recorded; verdict FAIL on three stale pending rows (gatesim antenna power) now removed
signoff_top_2_routing,rtu_top,signoff --only routing (811b830; top_route_5 final),,,,,4586,,,,68,routing check alone on a copy of the top_route_5 build; 4 of 34 items pass (no open among 85529 signal nets); 4586 router-checker markers in 29 rule items and 492 shorts; 2465016 um of signal wire and 1082238 vias
top_tree_6,rtu_top,4_1_cts,-129.3,-5269.3,-0.1,,,65,,209005,24,995a182 from the floorplan; clock pin over the middle channel (one feed buffer for seven); ICGx4/ICGx5 clones and BUFx4 trims; ungated registers clustered; no clock pin over 60 ps at SS (56.8 worst); tiles' registers at 764.9 ps SS and 485.3 ps FF; setup on the L1 fill port through its hold buffers
top_route_6,rtu_top,5_1_route_global,-325.4,-16246.8,-37.8,0,,65,,209450,95,995a182; no overflow after 15 extra iterations; before repair -493.2/-83.8; setup repair to -151.0; hold repair one pass with 179 buffers; port budgets from the mean (811.4 ps SS and 502.7 ps FF)
top_route_6_final,rtu_top,6_final (route of six router passes),-99.8,-7115.3,-38.9,0,12,65,,209450,94,995a182; router 25012 4584 3058 181 51 12 violations in 74 min at twelve threads; final report on placement estimates; GDS with the twelve tiles merged; SLVT 14.96%
signoff_top_5_slack,rtu_top,signoff --only exceptions slack (4caacc2 SDC on the top_route_5 build),-164.6,,-37.8,,,,,,51,func-mode setup into SI declared false: exceptions pass; setup -164.6 ps at SS on 251 endpoints (L1 fill port; l1_req_ready into clock gates -120.6); output setup -22.1; hold as before
flat_timing_3,both,check-flat-timing (tile_route_4 and top_route_6 final),-257.1,-20099.6,-55.0,,,,,,26,L1 fill port setup through a hold buffer driving 31.8 fF; skew 318.7 ps at SS and 235.6 ps at FF (300.6 and 220.3 across tile boundaries); the top's west-end registers late with routed clock wires
signoff_top_6_timing,rtu_top,signoff --only slack clocks electrical (72bfbf4; top_route_6 final),-307.1,,-55.0,,,,,,55,setup on the L1 fill port (359 endpoints); hold on scan paths at the west end; slew over 0.32 ns on 1107 pins at SS; clocks not reported when recorded (run table: 14 clock pins over 60 ps at TT against 4396 in top_route_5)
top_tree_7,rtu_top,4_1_cts,-37.9,-221.3,-1.8,,,,,,26,0460111 from synthesis at 99d253e (fill port loads every cycle; request port ungated); 801 input port registers on early roots (-35 ps SS and -22 ps FF target); port hold 2 rounds of HB4xp67 at the D pins then 3199 hold buffers; tiles' registers at 765.4 ps SS and 484.1 ps FF; worst group rst_n into the reset pipe
top_route_7,rtu_top,5_1_route_global,-33.8,-1117.9,-6.9,0,,65,,208942,64,7e5f2e6 on the tree of top_tree_7; no overflow after 10 extra iterations; taps trimmed on the global route's clock (6 buffers out); before repair -222.0/-23.7 (spine rows and node buffer; no port group in the first 25); port hold at the D pins 9 registers; 222 hold buffers; worst group late_valid_q into the rows' node_head_data_q
size_9,rtu_top,signoff --only lock size (99d253e synthesis),,,,,,,66807,,3,size passes: 56959 cells at the check (buffers and ties aside; at most 96000) against the corrected 64000 planned; 66807 synthesized; pending row removed
bench_9,rtu_top,signoff --only lock design bench (5796740),,,,,,,,,5,12 of 12 bench runs pass on the RTL with the fill port loading every cycle; 1504 node tests per kcycle; 23 cycles from a root fill to its child's request
function_9,rtu_top,signoff --only lock design bench coverage mutants -j 3 (RTL of 5796740),,,,,,,,,41,all pass: bench 12 of 12; coverage lines 99.9% and branches 99.2%; mutants 96.7% (29 of 30) and 75% (15 of 20); beside the top's detailed route at low priority
top_route_7_drt,rtu_top,5_2_route (six router passes),,,,,0,65,,209215,73,0973ca6 and 7e5f2e6; router 37463 5132 3475 123 2 0 violations in 72.6 min at twelve threads; peak 12.4 GB
top_route_7_final,rtu_top,6_final,-39.0,-549.2,-40.3,0,0,65,,209215,4,final report on placement estimates; rst_n into the reset pipe and l1_req_ready into the request registers; hold on the fill port through port hold cells that setup repair resized to BUFx4; GDS 253 cells below rtu_top
ci_9,both,.ci/run on a clean clone of cf8c16c with an empty HOME,,,,,,,,,16,passed in 16 min 20 s with SIGNOFF_JOBS=3 at low priority beside the top's sign-off run (-j 4) and a tile route at three threads
tile_route_6,rtu_tile,6_final (six router passes and a route repair),20.6,0,7.8,0,0,63.2,67262,9188,110,rebuilt at 7a29552 with the M5 offset 0.297; router 23255 3953 2879 252 91 1 in 50.8 min at eight threads (peak 21.6 GB); the one short against VDD cleared by the route repair; final report +48.9/-4.1 on placement estimates
signoff_tile_5,rtu_tile,signoff (tile_route_6 build),15.2,0,2.5,,0,63.2,67262,9188,32,SIGNOFF FAIL on the routing check's pending row alone (0 violations 0 shorts 0 opens); 27 groups pass; port skew 16.5 ps; IR 0.050%; pending row removed
signoff_tile_5_routing,rtu_tile,signoff --only lock routing (tile_route_6 build; pending row removed),,,,,0,,,,5,routing passes: 6 of 6 items
top_place_8,rtu_top,3_3_place,9.3,,-18.5,,,,,,,812dad7 on the views of tile_route_6; tree stage first stopped on a NULL port hold cell (insert_buffer names a one-load buffer itself) and restarted with the cell found as the D pin's driver; port hold rounds 750 565 3 0 registers short
tile_route_7,rtu_tile,6_final (six router passes and a route repair),20.6,0,7.8,0,0,63.2,67262,9188,122,rebuilt on a new machine from a clean checkout of 860d16f at eight threads; equal to tile_route_6 in every figure; router 23255 3953 2879 252 91 1 in 58 min (peak 20.9 GB); route repair 40 min (its router reworks the whole tile: 689 688 18 4 4 0)
signoff_tile_6,rtu_tile,signoff (tile_route_7 build),15.2,0,2.5,,0,63.2,67262,9188,31,SIGNOFF PASS: 28 groups pass; port skew 16.5 ps; clock skew 57.6 ps; clock slew 34.6 ps; IR 0.050%; power 2.25 mW; drc on 36 of 169 windows
top_route_8_grt,rtu_top,5_1_route_global,-294.9,-93728.6,-71.5,0,,,,,57,on the views of tile_route_7 at e66f300 (tree stage of 812dad7 and f655b72 kept under hand-written keys); no overflow after 14 extra iterations; tap 0 at 879.6 ps against 772.3 ps at the tiles' registers before its trim; fill queue registers 221.7 ps apart at FF; setup repair stopped at -139.5 ps on the fill port (input nets kept); detailed route stopped in pin access
top_route_8_grt_stop1,rtu_top,5_1_route_global (stopped),,,,0,,,,,37,setup repair stopped on RSZ-3006 ahead of a port hold cell kept from the resizer; fixed in 1440504
top_route_8_grt_stop2,rtu_top,5_1_route_global (stopped),,,,0,,,,,29,the global route's port hold round stopped on an index read as octal; fixed in e66f300
ci_10,both,.ci/run on a clean clone of 30465d4 with an empty HOME,,,,,,,,,9,passed in 8 min 46 s on an idle machine (SIGNOFF_JOBS = 15 by default)
top_route_9_grt_stop1,rtu_top,5_1_route_global (stopped),,,,0,,,,,72,a4b9818 on the tree of top_route_8 (rebuilt equal); clock on M6 and M7; roots trimmed to their late registers and early branches delayed (28 root and 910 branch buffers in two rounds); setup repair -39.8 ps with the port hold cells released; stopped in the resizer's hold repair after about 900 buffers on one fill queue register with no change in slack
top_route_9_grt,rtu_top,5_1_route_global,-353.4,-22392.7,-6.6,0,,,,,74,6ed1a7b; as top_route_9_grt_stop1 with 1725 hold cells at the capture pins in three rounds; roots 708.8 to 716.7 ps at SS against the tiles' 708.7 ps; worst inside the top -97.8 ps (late_valid_q to node_head_data_q); L1 ports -353.4 ps (fill data) and -216.5 ps (l1_req_addr out) from crowded pins
ci_11,both,.ci/run on a clean clone of a4b9818 with an empty HOME,,,,,,,,,9,passed in 9 min 26 s with eight sign-off jobs beside the top's global route stage
ci_12,both,.ci/run on a clean clone of 517d76b with an empty HOME,,,,,,,,,9,passed in 9 min 10 s with six sign-off jobs beside the top's tree stage
top_route_9_pins,rtu_top,5_1_route_global,-111.5,-16339.5,5.0,0,,,,,66,6d087a9 with a5a232e; L1 pins seven M4 tracks apart down the west edge; placement +0.6 ps; tree -80.5/+4.9 ps (l1_req_ready into the miss queue); register roots 706.5 to 715.9 ps at SS against the tiles' 707.0 ps; 1204 capture-pin hold cells; fill port no longer failing; worst l1_req_ready -111.5 ps then late_row_q -96.4 ps and fill_pop -84.7 ps; global route stage 29 min
ci_13,both,.ci/run on a clean clone of 9904ca3 with an empty HOME,,,,,,,,,9,passed in 9 min 13 s on an idle machine (SIGNOFF_JOBS = 15 by default)
top_route_10_cones,rtu_top,5_1_route_global,-235.3,-35741.6,-1.1,0,,,,,70,9ebb5b6 on the RTL of 13e3461; the L1 request port stage (210 cells) and the reset pipeline's first stages fixed at their pins during global placement; placement +1.6 ps; tree -92.8/+3.8 ps (the west region's reset 860 um from its pipeline; l1_req_ready -91.2 ps behind one HB4xp67 on its net); global route worst fill_pop -> head_node; l1_req_ready gone from the path list; the stage stopped at its picture after saving (script edited under it) so it has no key
top_route_10_grx,rtu_top,5_1_route_global (scratch),-130.5,-14110.6,-8.9,0,,,,,21,two scratch global routes of top_route_10_cones's tree timed before any trim or repair at four threads: stock -261.1 ps TNS -152010.0 ps 1574 endpoints hold -45.8 ps in 7.5 min; -resistance_aware (figures in the columns) 398 endpoints in 21 min; no overflow in either
top_route_10,rtu_top,5_1_route_global (repair not finished),-177.5,-10029.7,-74.0,0,,,,,,859707f with the RTL of db4ba6f; figures in the columns are before the stage's repair; placement +22.8 ps; tree -69.0/+4.1 ps TNS -556.0 ps (l1_req_ready behind one HB4xp67 each); global route converged after 35 extra iterations in 47.6 min; the repair reached -62.1 ps (node_base_low_mid_q -> base_low_q) and then slowed to about ten moves in ten minutes
top_place_10_rst,rtu_top,3_3_place (scratch),-3.5,,,,,,,,15,6599f36 at six threads on the RTL of db4ba6f: rst_n beside clk over the middle channel with its buffer at the channel's foot; worst rst_n path +43.9 ps on the ideal clock
top_place_10_midway,rtu_top,3_3_place (scratch),9.4,,,,,,,,10,eb71414 at six threads on the RTL of db4ba6f: the node base's and the clear's 61 midway registers held at x 470 to 500 um during global placement
function_10,rtu_top,signoff --only lock design bench coverage mutants -j 6 (RTL of db4ba6f),,,,,,,,,8,all pass: bench 15 of 15; 1504 node tests per kcycle; 23 cycles from a root fill to its child's request; the same six survivors
function_10_reset,rtu_top,signoff --only lock design bench coverage mutants -j 6 (a port register for rst_n; not kept),,,,,,,,,2,bench 13 of 15: reset (a leaf request with no ray in flight at cycle 894) and refine (sched_in_ready high in reset at cycle 933) fail; stopped before the mutants
function_11,rtu_top,signoff --only lock design bench coverage mutants -j 6 (RTL of c31c03f),,,,,,,,,9,all pass: bench 15 of 15 at 1504 node tests per kcycle; coverage lines 99.9% and branches 99.2%; mutants 96.7% and 75% with the same six survivors
ci_14,both,.ci/run on a clean clone of 9bfac90 with an empty HOME,,,,,,,,,11,passed in 10 min 38 s with four sign-off jobs beside two top global route stages
top_route_11_trial,rtu_top,5_1_route_global (before repair; the repair stopped),-101.6,-6706.3,-19.0,0,,,,,placement of eb71414 at six threads (top_place_10_midway) on the RTL of db4ba6f; tree of fa99b8f -45.9/+4.7 ps TNS -208.6 ps; global route stage of 370829b at eight threads: 32 extra iterations in 46.9 min; worst rst_n into the east region's first stage; repair_design stopped with GRT-0183 (heap underflow in 3D maze routing) on an incremental route, no database
top_route_10b,rtu_top,5_1_route_global (stopped in its repair),-177.5,-10029.7,-74.0,0,,,,,,the tree of top_route_10 with the global route stage of 370829b (weighting off after the first route) at eight threads; first route 35 extra iterations in 54.6 min beside another run; the same figures before repair; repair_design passed; the setup repair logged its 60th move at -62.1 ps and none in the next 11 min; stopped
ci_15,both,.ci/run on a clean clone of b0cd784 with an empty HOME,,,,,,,,,9,passed in 8 min 30 s on an idle machine (SIGNOFF_JOBS = 15 by default)
bench_subnormal_before,rtu_top,make bench (RTL of ee10b96 with the bench of 56d013e),,,,,,,,,,edges fails with 12 errors from the seven subnormal t-max cases (push cull leaf and internal child; 0x807fffff; accept at +0 and -0; refill); controls and the rest of edges pass; the bench of ee10b96 passes 15 of 15 on this RTL and so missed the bug
function_12,rtu_top,make function (f4ed4c5 with the bench of 56d013e),,,,,,,,,12,bench 15 of 15; 1504 node tests per kcycle; 23 cycles fill to request; edges 86382 cycles of its 100000 watchdog; coverage lines 99.9% (1627 of 1629) branches 99.2% (630 of 635); mutants 96.7% (29 of 30) and 75% (15 of 20) with the same six survivors; three jobs
top_place_11_scratch,rtu_top,3_3_place (scratch: views of the placed tile),16.8,,-11.7,,,,,,,ad0ab26 at six threads on tile views from 3_3_place (no tree in the tile); check_endpoints fatal: no unconstrained endpoint; its tree stage was stopped after five port hold rounds (877 registers short by up to 494.8 ps against a tile view without clock latency)
ci_16,both,.ci/run on a clean clone of bb1f403 with an empty HOME,,,,,,,,,11,passed in 11 min 29 s with SIGNOFF_JOBS = 6 beside the tile's detailed route at eight threads; check-views-selftest passes
tile_route_8,rtu_tile,6_final (six router passes and a route repair),36.5,0,-6.3,0,0,63,,9238,116,new build folder at eight threads; RTL of f4ed4c5 and the constraints of 6ceeb6d; placement +24.3 ps; tree +2.2/+3.6 ps; global route -71.4 ps before repair and +10.8/+7.7 ps after; router 22615 3765 2726 266 133 62 in 56.9 min (21.4 GB); route repair on its second start (3676270; the first stopped on DRT-1231 at node_data_q[262]/SI) 1096 794 783 46 26 26 0; final figures on placement estimates
signoff_tile_7,rtu_tile,signoff (tile_route_8 build),8.3,0,1.5,,0,63,,9238,38,SIGNOFF FAIL on clocks alone: clock slew 63.0 ps at TT against 60 on the 14 loads of clock_balance_40 (a BUFx2 delay buffer); 27 groups pass; port skew 14.4 ps; clock skew 81.6 ps; IR 0.041%; power 2.24 mW; drc on 36 of 169 windows; four jobs beside a top run
top_route_11_scratch,rtu_top,5_1_route_global,-30.1,,5.0,0,,65,,,83,3b3e073 at six threads in a scratch folder on the views of tile_route_8 before its clock fix (hand-written keys); placement -18.0 ps; tree -79.1/+4.6 ps; global route no overflow after 36 extra iterations; -86.7 ps and hold -21.1 ps before repair; repair_design 823 buffers on 786 nets; setup repair finished (RSZ-0062 with two endpoints left); worst access_node into the node buffer SRAMs -30.1 ps; rst_n into the reset pipeline -25.0 ps
top_route_11a,rtu_top,4_1_cts (stopped in the global route),-52.7,-358.7,4.8,,,65,,,,3b3e073 at eight threads on the views of tile_route_8 before its clock fix; placement +13.6 ps; tree worst l1_req_ready into the request registers; 877 registers on the early port branch; port hold rounds 739 543 1 0; tiles' registers at 805.5 ps SS and 503.6 ps FF; stopped when the tile's route repair changed
ci_17,both,.ci/run on a clean clone of a5d1f09 with an empty HOME,,,,,,,,,11,passed with SIGNOFF_JOBS = 6 beside the tile's route repair at eight threads
tile_route_8b,rtu_tile,6_final (route repair of aa9545f on the route of tile_route_8),36.5,0,-6.3,0,0,63,,9238,82,clock_balance_40 resized to BUFx3 (88.2 ps at SS on estimates); route repair second start 1104 794 778 63 14 14 0; its first session was killed out of memory beside CI while the second ran and the stage key was written by hand from its inputs; clock slew of clock_balance_40's loads under 45 ps at TT on the extracted route (was 63.0 ps); views with scan setup and hold checks
ci_18,both,.ci/run on a clean clone of 672c49e with an empty HOME,,,,,,,,,12,passed in 11 min 46 s with SIGNOFF_JOBS = 4 beside the tile's sign-off and the top's placement
signoff_tile_8,rtu_tile,signoff (tile_route_8b build),8.3,0,1.5,,0,63,,9238,30,SIGNOFF FAIL on clocks only through its pending row (nothing fails under rtu_tile:clocks); clock slew 51.8 ps at TT; 27 groups pass; port skew 14.4 ps; clock skew 81.6 ps; IR 0.041%; power 2.24 mW; row removed
signoff_tile_8_clocks,rtu_tile,signoff --only lock clocks (tile_route_8b; pending row removed),,,,,,,,,11,clocks passes 10 of 10
signoff_tile_9,rtu_tile,signoff (tile_route_8b build),8.3,0,1.5,,0,63,,9238,24,SIGNOFF PASS: 28 groups pass; clock slew 51.8 ps; port skew 14.4 ps; clock skew 81.6 ps; IR 0.041%; power 2.24 mW; mutants 96.7% and 95%; drc on 36 of 169 windows; six jobs beside the top's tree stage
top_route_11b,rtu_top,5_1_route_global,-5.8,,5.0,0,,,,,76,7857b34 at eight threads on the views of tile_route_8b; placement +36.3 ps; tree -26.8/+4.6 ps TNS -146.4 ps worst l1_req_ready into five l1_req_addr registers; port hold rounds 751 498 11 0; tiles' registers at 805.6 ps SS and 503.6 ps FF; global route 32 extra iterations; -147.7 ps and hold -48.9 ps before repair (access_fill into the rows request registers); setup repair met in 184 moves; worst read_q into head_node -5.8 ps
top_route_11b_route,rtu_top,5_2_route,,,,,0,65,,,29,00f4abb at 12 threads on top_route_11b's global route; five router passes 40384 5720 3726 148 0; peak 14.2 GB
top_route_11b_repair_1,rtu_top,5_3_route_repair,-39.9,,-15.3,,0,65,,,28,"00f4abb; before -61.0/-5.2 with 899 slew misses; 605 tap buffers changed; 188 buffers; 1307 hold cells; 4142 nets routed again (21300 to 0); after 36 setup endpoints (buffer_count_q to message_q in row 0, launch 783.7 ps against capture 680.7 ps) and 238 hold endpoints; 362 slew misses, worst 1.2 ns on the tie net row_slot[2]"
top_final_11_scratch,rtu_top,6_final (scratch copy of top_route_11b_repair_1),,,,,,,,,5,"first final stopped on 2556 unconnected supply pins of port hold buffers (FLW-0013, ODB-0383); with 2752aec's final in a scratch folder it reached GDS; its sign-off (signoff_top_7s) was stopped after grid with 14 groups passing"
top_route_11b_repair_2,rtu_top,5_3_route_repair,-38.9,,-15.3,,0,65,,,26,5f2c89b (tie nets split by load cell: 6 tie cells); 38 setup and 246 hold endpoints; 365 slew misses; tie net gone
top_route_11b_eco,rtu_top,5_4_route_eco,-2.3,,-9.1,,1,65,,,23,"5f2c89b route ECO with the clock left alone; 1006 hold cells; 13 buffers for 344 slew misses (estimate below the routed wire); 1935 nets routed again (4111 to 1, M2 spacing at tile 6); 1 setup and 5 hold endpoints; 357 slew misses"
top_route_11b_slew,rtu_top,5_5_route_slew (stopped),-265.5,-114998.7,,,,,,,11,ef4aed9: repair_design on a wire estimate scaled 1.75 put 318 buffers on 331 nets; setup repair then read -265.5 ps on 140 tile node inputs and stopped with GRT-0703; taken out in 54fa0ac
top_route_11b_final,rtu_top,"6_final, GDS and views",-7.1,-10.4,,,,65,92277,210242,10,54fa0ac and dacfde3 at 8 threads on 5_4_route_eco; final report on placement estimates -7.1 ps (l1_req_ready into l1_req_addr); block Liberty at SS TT FF with setup and hold on 17 scan inputs; SLVT 14.91%
flat_timing_4,both,check-flat-timing (tile_route_8b and top_route_11b final),-166.5,-6195.2,-35.3,,,,,,16,setup: row node_far_data_q into tiles 5 and 11 node_data_q through one BUFx5 on 90.5 fF (641.6 ps); hold: sched_in_data into u_dispatch beat_q; skew 123.4 ps at SS (113.1 across tile boundaries) and 81.1 ps at FF (71.7)
idle_routed_2,both,check-idle-power (tile_route_8b and top_route_11b final),,,,,,,,,9,idle 29.240 mW against load 210.373 mW (13.90%); passes the 15% bar
scan_top_3,rtu_top,check-scan-top (top_route_11b final),,,,,,,,,6,at 54fa0ac the walk stopped chains 0 to 4 after 1048 flops (19 repeaters to scan_out past its bound of 16); at 2fe88c7 16 chains of 7627 or 7628 flops intact
ci_21,both,.ci/run on a clean clone of 2fe88c7 with an empty HOME,,,,,,,,,14,passed in 13 min 31 s with SIGNOFF_JOBS = 3 beside the top's sign-off at ten jobs
handoff_11,both,make handoff (tile_route_8b and top_route_11b),,,,,,,,,12,"dacfde3; GDS, LEF, netlist, SPEF, Liberty at SS TT FF and the SDC of each mode written and read back at both levels; the block's Liberty has setup and hold checks on its 17 scan inputs at every corner; top 969.76 x 334.8 um with 1447 signal pins"
ci_22,both,.ci/run on a clean clone of 6128688 with an empty HOME,,,,,,,,,11,passed in 11 min 4 s with the default sign-off jobs beside the top's sign-off
signoff_top_7,rtu_top,signoff (54fa0ac; top_route_11b final),-2.3,,-20.5,,1,,,,159,"SIGNOFF FAIL: 22 groups pass; drc (660 of 3298 windows) and ir (1.25% VDD, 1.05% VSS) pass but fail on stale pending rows; open: slack (hold on sched_in_data at SS TT FF), electrical (343 slew pins at SS), clocks (port skew 52.2 ps; 4 lockup latches at 87.1 ps slew TT), routing (1 M2 spacing), lvs (12 shorts among msg_data bits); record errs (run without --record); shift mode times the 48 tile scan_in paths"
