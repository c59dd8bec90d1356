run,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,utilization_pct,notes
bht_slice_1_place,ea61b26,bht_slice,3_place,-5.7,-19.4,-1.2,,,3343,47.5,"ideal clocks; 23983 cells; worst path lockup latch to scan_out; register to register +3.6 ps"
bht_top_1_place,f60dbdf,bht_top,3_place,-33.5,-302.5,6.0,,,6818,83.2,"ideal clocks; slice by SS view from its placed database; 46533 cells; worst path in u_rsp_egress; utilization of the channel area"
throughput_entries,dde71b9,bht_top,rtl,,,,,,,,"workload 1994 per kcycle at 24 entries (8 retries), 2000 at 48"
tracker_size,1cd2e77,bht_slice,synth,,,,,,4526,,"synthesized cells 21351 at 24 entries, 22975 at 28, 24758 at 32; TRACKER_ENTRIES set to 28"
bht_slice_2_place,e78b877,bht_slice,3_place,-0.1,-0.1,-1.2,,,3150,48.4,"28 entries; 22441 cells; CI clean clone; worst path lockup latch to scan_out"
bht_top_2_scan,b2cc164+changes,bht_top,3_place,-67.1,-617.2,12.0,,,8423,84.0,"ideal clocks; scan flops and eight stitched chains of 6779-6780 flops; 46822 cells; worst path ingress slot choice to req_data; area is placed cell area"
bht_top_3_place,5bf14d3+changes,bht_top,3_place,-35.5,-385.6,12.0,0.097,,8469,84.1,"ideal clocks; scan enable loads off their net for global placement, which converged (was GPL-0999 at 0.202); 47178 cells; worst path u_rsp_egress fill to read_pointer, ingress to req_data -29.8 ps; area is cell area without slices and tap cells"
bht_slice_3_place,6f93180,bht_slice,3_place,9.3,0.0,0.1,,,,49.0,"28 entries; 22437 cells; 125.55 x 83.70 um sized for 11.2% growth to route; CI clean clone"
bht_slice_4_cts,dde71b9+changes,bht_slice,5_1_grt,-34.0,-804.6,5.0,0,,4109.4,51.2,"32-entry trial placement; cloned clock gates and a tree on the clock net only; insertion 203.5 ps at SS; stopped at the global-route floor of -30 ps; area is cell area without macros and taps"
bht_slice_5_route,b2cc164+changes,bht_slice,5_2_eco,-19.7,-80.3,2.6,0,0,3869.8,52.2,"28 entries; extracted; misses are the eight scan_out paths from the lockup latches; ECO reroute broke nets; scan wiring 8.69%; area is cell area without macros and taps"
bht_slice_6_route,6f93180+changes,bht_slice,6_final,7.1,0.0,1.4,0,0,3886.0,53.1,"extracted; insertion 200.1 ps at SS; 37 clock-gate SE pins over the 0.32 ns slew limit; 16.3 mW, IR drop 0.30%; area is cell area without macros and taps"
bht_slice_7_signoff,a992b72,bht_slice,6_final,9.2,0.0,2.7,0,0,3890.3,53.1,"whole sign-off run: FAIL on clocks (60.8 ps clock slew at TT on two lockup latches) and record; 26 checks passed; scan wiring 10.15%; 16.26 mW"
bht_top_4_place,64255dc+changes,bht_top,3_place,-6.3,-25.0,12.6,,,,84.0,"first on the routed 28-entry slice's views; response egress fenced at the west ends of the edge channels; setup repaired again after legalization; 47674 cells; was -454.5 ps without the fences"
bht_slice_8_signoff,64255dc,bht_slice,6_final,10.6,0.0,4.1,0,0,3885.4,53.1,"SIGNOFF PASS, 27 checks; lockup latches clocked by own BUFx8; worst clock slew 57.96 ps at TT; 16.28 mW; IR 0.30%; scan wiring 10.17% (own check, fails)"
bht_top_5_cts,b6ace35,bht_top,4_cts,-13.2,-35.0,7.7,245345,,,84.8,"clock tree: 1353 gate clones, edge roots, hold at FF alone; mean clk insertion 595.9 ps at SS; global route stopped in overflow iteration 15 of 50; a global route with congestion allowed left 245345 overflow; 53849 cells"
bht_top_6_grt,55192ba+changes,bht_top,4_cts,-33.8,-106.4,7.5,163222,,,,"M7 had no capacity over the slices with M2 to M7 as the router's range; with M8 in range at zero capacity the overflow of bht_top_5_cts's database fell from 245345 to 163222 (five iterations a round); three fence changes left 135537 to 141403 with no iterations (139439 before) and were not kept; trunk step 120 um: mean clk insertion 547.2 ps at SS on the first of them; WNS, TNS and hold are of that trial"
bht_slice_9_route,d9fee43~1+changes,bht_slice,5_1_grt,,,,967,,,,"signals and clocks on M2 to M5 only: the global route did not converge around the SRAM block (967 overflow after ten iterations a round with congestion allowed; 324 at an adjustment of 0.15); stopped"
bht_slice_10_signoff,9e63210,bht_slice,6_final,3.5,0.0,3.4,0,0,3901.1,53.2,"SIGNOFF PASS, 27 checks; the slice's own M6 wires only over the SRAM block (8813 um of M6); routed setup -4.1 ps repaired by the ECO stage; clock slew 58.52 ps at TT; 16.30 mW; IR 0.30%; scan wiring 10.05% (own check, fails); 25476 cells"
bht_top_7_grt,9e63210,bht_top,4_cts,-33.8,-106.4,7.5,15263,,,84.0,"slice abstract with M6 free outside the SRAM block (slice Liberty of bht_slice_8_signoff); 47403 placed cells; overflow after five iterations a round on the same placement before the tree (141403 with M6 obstructed); the flow's own global route stopped in iteration 18 of 50; mean clk insertion 547.2 ps at SS, latest 631.6 ps with derate; IR estimate 2.34% and 2.01%"
bht_top_8_grt,e5b6f31,bht_top,4_cts,-19.5,-33.4,7.9,20723,,,84.8,"overflow of the clock-stage database after five iterations a round at 0.10 on M6 and M7 (8762 on its placement; 9358 and 15379 at 0.25 on the placement of ea0cd66); placed -4.9 ps setup, TNS -33.0 ps; 47303 placed and 53165 cells after the tree; mean clk insertion 548.1 ps at SS, latest 669.6 ps with derate; IR estimate 2.26% and 1.87%; fences giving the ingress its own place diverged in global placement"
bht_top_9_route,329b23f,bht_top,5_1_grt,-287.0,-63389.2,-54.8,2262,,,84.8,"slice M5 and M6 obstructions as routing blockages over each slice, so the global router no longer halves M6 over the slices: 20723 to 2284 on the clock-stage database of bht_top_8_grt and 8762 to 814 on its placement; first route of the flow's stage 2262 (3205 after repair_design); slacks on global-route parasitics before repair; repair_timing stopped in its first pass after 45 minutes; 3264 hold buffers, 2821 of them on scan shift paths; detailed route trial of the unrepaired route: 99676 violations after iteration 0 (33 min, 24 GB), stopped"
bht_slice_11_signoff,9b4b4cd+changes,bht_slice,6_final,5.5,0.0,4.6,0,,3820.6,52.4,"memory-request pins east of the SRAM block (0.68 to 0.80 of the far edge); SIGNOFF FAIL on clock slew 60.496 ps at TT on 11 of 4800 pins; 25081 cells; 15.81 mW; IR 0.35%; top on its views 1409 overflow at placement and 2469 at the clock stage with a 2 ps hold margin (861 and 1426 on run 10 views); not kept"
bht_slice_12_signoff,e0d3df9,bht_slice,6_final,3.5,0.0,3.4,0,0,3901.1,53.2,"SIGNOFF PASS, 27 checks, from an empty build folder; repeats bht_slice_10_signoff exactly; bench with three new checks: mutants 29 of 30 and 19 of 20, coverage 98.6% and 98.2%"
bht_top_10_route,f0b5ed9,bht_top,4_cts,-19.9,-33.2,2.0,863,,,84.8,"slice M6 wires over the SRAM block as blockages in place of the whole block: 879 against 1426 on the clock stage of 03ee0e9; clock stage from an empty build: 1235 and 67 hold buffers, first global route 863 (16.7 min); on global-route parasitics setup -239.8 ps and hold -57.4 ps, launch clocks later on routed wires; setup repair at global route not finished in 30 min; a fence for each slice's lane: placement route 266 against 726, placed setup -7.0 ps"
bht_top_10_route,910d660,bht_top,4_cts,-6.6,,0.7,106,,,,"a fence for each slice's lane, clock stage in a scratch folder: 1420 and 50 hold buffers, first global route 106 (7.7 min); on global-route parasitics setup -225.0 ps and hold -29.4 ps; the trunk from the spine centre and column 2's register tree read 60 to 170 ps later on routed wires"
bht_top_11_route,496c785,bht_top,5_1_grt,-202.9,-18080.3,-1.3,185,,,,"clock nets routed alone first and their segments read back into the router: clock arrivals repeat between the stage's routes (hold -1.3 ps against -67.1 ps with only the trunk straightened, setup -225.9 ps); setup repair -185.9 to -47.0 ps on the first route; stopped on the stage's floor; an incremental repair after the read-back stopped with GRT-0228"
bht_top_11_route,9566c5d,bht_top,5_1_grt,-159.9,-12582.4,-5.2,168,,,,"clock nets timed on their own route by merged SPEF; first route 61 overflow, setup repair -202.1 to -77.0 ps, 138 hold buffers; second route 168 overflow; stopped on the stage's floor; worst path ingress to response lanes with 95 ps of gated-against-free skew; detailed-route trial on the 496c785 stage database: 75051 violations after its first iteration and 31478 after its second, not finished"
bht_top_12_route,ed72960,bht_top,5_1_grt,-55.6,-1289.0,2.0,,,,,"repair and legalization inside the router's incremental mode, two rounds, cells on clock nets held in place unless resized; first route 61 overflow, the incremental mode counts none but warns of congestion (GRT-0115); scratch run of the stage, not routed"
bht_top_12_route,7e97dea,bht_top,5_route,-247.0,-35654.4,-17.1,,16729,,84.7,"first detailed route, on the global-route stage of 9566c5d, stopped after iteration 3 (76215, 31316, 28737, 16729 violations; 4 h 23 min on eight threads); final database and GDS in a scratch folder without the ECO stage; setup at SS and hold at FF on extracted parasitics in func; shift mode hold -390.8 ps at SS"
bht_top_12_signoff,885a8ab,bht_top,6_final,-247.0,-35650,-17.1,,16430,9460.8,84.7,"signoff run (logic, layout, timing, project, lvs, gatesim) on the scratch final of bht_top_12_route without the ECO stage: 14 checks pass; IR 1.45% VDD and 1.33% VSS; power 151 mW at TT; 3,819 shorts by the routing check, 389 shorted nets in the GDS; setup and hold at the worst mode and corner; DRC deck run on its own"
bht_top_13_route,ed72960,bht_top,5_route,-138.5,-22070,-17.9,,18785,9479.4,84.8,"detailed route of the repaired global-route stage (setup -55.6 ps there), stopped after iteration 3 (81262, 36167, 32362, 19300 violations; 4 h 34 min on eight threads); scratch final without the ECO stage; sign-off run of every check but drc: 19 pass; 4587 shorts, 437 shorted nets in the GDS; flat setup -207.6 ps at SS; databases lost with the machine"
bht_slice_13_signoff,6fd379c,bht_slice,6_final,3.5,0.0,3.4,0,0,3901.1,53.2,"SIGNOFF PASS, 28 checks, from an empty build folder on a new machine; repeats bht_slice_12_signoff exactly (16.298 mW, 170350 um of signal wire); record check 29 of 29"
bht_top_14_place,4520e6c,bht_top,3_place,-7.0,-37.3,,239,,8608,83.8,"new machine, empty build; 47123 placed cells; cells fill 32.4% of the core outside the slices; 110 bins of 5 um over 16 signal pins per um2 (the slice has one); padding and routability trials not taken (runs/bht_top_14_place.rst); overflow of a five-iteration global route of the placement"
bht_top_14_place,543d401,bht_top,5_1_grt,-25.2,-275.1,2.0,126,,9492,84.8,"far clock sinks get leaf buffers (261 sinks, 55 leaves; no clock pin over 60 ps at TT on placement parasitics); first global route 126 overflow; first stage above the -30 ps floor; not yet routed in detail; first detailed-route iteration of the same placement with the previous clock stage 81809 violations"
bht_top_15_place,543d401,bht_top,3_place,-7.4,-18.4,,231,,,,"scratch: global placement at density 0.5; 39 bins of 5 um over 16 signal pins per um2 (110 at 0.6); not taken (runs/bht_top_15_place.rst)"
bht_top_15_place,543d401,bht_top,5_1_grt,-94.9,-2076.5,2.0,118,,,,"scratch: density 0.5 through the clock and global-route stages; first detailed-route iteration 69254 violations (5585 in the spine at x 360 to 460 um, 5913 at density 0.6); not taken"
bht_top_15_place,543d401,bht_top,3_place,-71.4,-1798.7,,1175,,,,"scratch: ingress data path fenced by bit in two spine stretches; slot choice spread into the column channels; not taken"
bht_top_15_place,543d401,bht_top,3_place,-396.2,-39928.4,,11861,,,,"scratch: ingress data path fenced by bit in column channels 1 and 2, density 0.5; 25 bins over 16 pins per um2; not taken"
bht_top_15_place,543d401,bht_top,3_place,-260.2,-8730.0,,499,,,,"scratch: density 0.5 with one site of padding; 29 bins over 16 pins per um2; not taken"
bht_top_15_place,566c283,bht_top,3_place,-5.7,-20.7,,,,8014,,"scratch clone with 12 mesh buffer slots per port; 41413 synthesized cells; 83 bins over 16 signal pins per um2; not taken"
bht_top_15_place,566c283,bht_top,3_place,-7.4,-38.2,,,,8084,,"scratch clone with 12 mesh buffer slots and density 0.5; 40 bins over 16 pins per um2, none over 24; densest bins hold repair wire buffers; not taken"
bht_top_15_place,566c283,bht_top,3_place,,,,,,,,"scratch clone with 8 mesh buffer slots: global placement stopped on divergence (GPL-0307)"
bht_slice_14_signoff,7acca15,bht_slice,6_final,-7.3,-11.8,6.8,0,0,3885.0,,"SIGNOFF FAIL (24 passed; slack, ir, record): wider event counts; 23519 synthesized cells, outline 126.36 x 84.24 um; 0.72% VSS drop at a clock buffer under the SRAM block's south rail; clone of the repository, lock check not applicable"
bht_slice_15_signoff,84a70c3,bht_slice,6_final,13.4,0.0,6.0,0,0,3885.1,,"SIGNOFF FAIL (25 passed; clocks, record): SRAM grid south halo 0.54 um and ECO setup margin 10 ps; clock slew 60.608 ps at TT on 3 of 4827 pins; drop 0.29% and 0.30%; 16.00 mW; 165786 um of signal wire; scan wiring 9.04%; clone of the repository"
bht_slice_16_signoff,fb031ab,bht_slice,6_final,12.8,0.0,6.1,0,0,3890.6,,"SIGNOFF PASS (27 passed): clock gate clones of at most 8 registers; clock slew 52.784 ps at TT; drop 0.29% and 0.30%; 16.03 mW; 166271 um of signal wire; scan wiring 9.04%; new machine, empty build; clone of the repository, lock check not applicable"
bht_top_16_place,4fd8351,bht_top,3_place,-5.6,-46.4,,276,,8591,83.8,"new machine, empty build; slice of run bht_slice_16_signoff, die 555.44 x 204.48 um; global placement reverts on divergence at iteration 289 (overflow 0.249); 125 bins of 5 um over 16 signal pins per um2; overflow of a five-iteration global route of the placement"
bht_top_16_place,685a478,bht_top,3_place,-2.7,-6.7,,8786,,8529,83.7,"scratch: two-pass placement, free cells fenced by stretch at half of each stretch's area; second placement converges; 76 bins over 16 pins per um2; overflow at the spine's west end beside the mesh request pins; reverted (8089060)"
bht_top_16_place,685a478,bht_top,5_1_grt,,,,8924,,,,"scratch: two-pass placement through the clock stage (setup -12.0 ps, hold +1.6 ps) and the first full route of the global-route stage; stopped there"
bht_top_16_place,4fd8351,bht_top,3_place,-273.6,-2811.4,,,,,,"scratch: two-pass placement at 0.4 of each stretch; not taken"
bht_top_16_place,4fd8351,bht_top,5_1_grt,-53.9,-422.7,1.3,196,,,,"scratch: the flow on the slice of run bht_slice_16_signoff; clock stage -4.6 ps setup, +1.0 ps hold; first full route 196 overflow; below the -30 ps floor (FLW-0801), worst path credit_count to lane_target through the slot choice; 51953 cells; not routed in detail"
bht_top_17_grt,48ec74b,bht_top,3_place,,,,368,,,,"scratch: flow placement of run bht_top_16_place legalized again with two sites of padding on cells in bins over 60%; 98 bins over 16 signal pins per um2 (125); not taken"
bht_top_17_grt,48ec74b,bht_top,3_place,-22.5,-394.6,,341,,,,"scratch: one site of padding on every movable cell, legalized again; 117 bins over 16 pins per um2; not taken"
bht_top_17_grt,48ec74b,bht_top,3_place,-40.1,-718.0,,1832,,,,"scratch: two sites of padding in bins over 50%; 64 bins over 16 pins per um2; not taken"
bht_top_17_grt,48ec74b,bht_top,3_place,-50.2,-1885.7,,3359,,,,"scratch: three sites of padding in bins over 60%; 39 bins over 16 pins per um2; not taken"
bht_top_17_grt,48ec74b,bht_top,3_place,-3.3,-4.1,,8088,,,,"scratch: two-pass placement, response ports kept 40 um from the spine; overflow at the port fences' edges in the west channel; not taken"
bht_top_17_grt,48ec74b,bht_top,3_place,-5.0,-19.6,,717,,8542,,"scratch: two-pass placement, response ports free, west channel one stretch a side; 78 bins over 16 pins per um2; not taken"
bht_top_17_grt,48ec74b,bht_top,3_place,-803.1,-152826.3,,19768,,,,"scratch: two-pass placement with the free logic kept west of the centre; not taken"
bht_top_17_grt,48ec74b,bht_top,3_place,-96.9,-167.4,,756,,,,"scratch: two-pass placement with column channels 1 and 2 open 24 um from the spine; not taken"
bht_top_17_grt,48ec74b+changes,bht_top,3_place,-2221.4,-123254.8,,,,,,"scratch worktree with 8 mesh buffer slots: 37878 synthesized cells; first placement reverts with HPWL 2.0e9, the flow's legalization stops (DPL-0036); not taken"
bht_top_17_grt,48ec74b,bht_top,5_1_grt,,,,93,,,,"scratch: global-route stage of bht_top_16_place routed again, first detailed-route iteration 74153 violations (22 min, ten threads)"
bht_top_17_grt,48ec74b+changes,bht_top,5_1_grt,,,,519,,,,"scratch: the same with adjustments 0.5, 0.4 and 0.3 on M2 to M4: first detailed-route iteration 56819 violations (21 min)"
bht_top_17_grt,48ec74b+changes,bht_top,5_1_grt,-52.4,-249.2,2.0,100,,,,"scratch: flow's global-route stage on the clock stage of bht_top_16_place with clock nets on M6 and M7; first full route 100 overflow; below the -30 ps floor, worst path lane_valid to lane_target in the ingress"
bht_top_17_grt,0833d7d,bht_top,5_1_grt,-53.7,-307.4,2.0,655,,,,"scratch: the same with the adjustments on M2 to M4 as well (the flow of 0833d7d); first full route 655 overflow; below the floor; routed in detail"
bht_top_17_grt,0833d7d,bht_top,3_place,-109.4,-3915.0,,301,,,,"scratch: three sites of padding on the 4366 cells of the hot spot window (x 365 to 445 um, y 70 to 130 um), legalized again; window's bins cleared; not taken"
bht_top_17_grt,0833d7d,bht_top,5_route,,,,,10384,,84.8,"scratch: flow's route stage on its global-route stage (eight threads, 1 h 34 min): 63330, 22438, 21631, 10384 violations; 7921 of them in the spine at x 360 to 460 um"
bht_top_17_grt,0833d7d,bht_top,5_2_eco,-141.1,,-10.6,,10384,,,"scratch: ECO stage on the route above: routed setup -141.1 ps at SS and hold -10.6 ps at FF on extracted parasitics, 1395 slew violations; its detailed route stopped at once with DRT-1231 (scan-enable pin of a response lane register without an access point); no ECO or final database"
bht_top_19_grt,5357536+changes,bht_top,3_place,-5.6,-41.1,,,,,,"scratch: centre fence names its counters one by one; the ingress's credit counts place with the ingress (x 326.8 to 443.5 um), the egress's port credits go to the port fences"
bht_top_19_grt,5357536+changes,bht_top,5_1_grt,-4.1,-15.5,2.0,1051,,,84.8,"scratch: global-route stage of the placement above; first full route 1051 overflow (655 before), 869 of the first route's overflow in x 360 to 440 um, y 80 to 120 um (371 before); above the -30 ps floor; worst paths chosen_slot to column 0's req_data and lane_valid to chosen_slot"
bht_top_19_grt,5357536+changes,bht_top,3_place,-122.3,-2693.6,,,,,,"scratch trial: the ingress's control registers (611) fenced in the spine between the stages of columns 2 and 3, 59% of the fence; egress read pointer to mesh_rsp data -122.3 ps, lane_valid to chosen_slot -74.3 ps; stopped, not taken"
bht_top_18_eco,5357536+changes,bht_top,5_2_eco,-141.1,,-10.6,,21493,,,"scratch: ECO stage on the route of bht_top_17_grt, every net reaching a scan-enable pin routed again; repair to -85.5 ps on the incremental route; router iterations 0 and 1: 53084 and 21493 violations, no DRT-1231; killed by the out-of-memory killer in iteration 2 beside a second detailed route; no ECO database"
bht_top_18_eco,5357536+changes,bht_top,5_2_eco,-141.1,,-10.6,,,,,scratch: the same without the scan-enable nets: DRT-1231 three times on scan-enable pins (changed nets alone; with the nets of cells within 0.5 um of a changed cell; again after the nets round the failing pin); stopped
bht_top_19_grt,8e36bd3,bht_top,5_route,-147.8,,-11.4,,16545,,84.8,"scratch: flow's route stage on the global-route stage of this run (eight threads, 1 h 47 min): 67619, 27670, 27396, 16545 violations, 13841 of them in the spine at x 360 to 460 um; extracted setup at SS and hold at FF as the ECO stage opens, worst path port 1 chosen_slot to column 3's req_data"
bht_top_19_grt,40a57fc,bht_top,5_2_eco,-147.8,,-11.4,,87238,,,"scratch: ECO stage on this run's route; repair to -30.3 ps; DRT-1231 on a D pin at 80% of iteration 0, restart in the same session kept the failed attempt's markers: 126561, 90396, 87238 after iterations 0 to 2; stopped in iteration 3, no ECO database"
bht_slice_17_signoff,45c15ef,bht_slice,6_final,12.8,,6.1,,0,3891,,"new machine, empty build: the build of run 16 repeated to the figure; SIGNOFF PASS, 28 checks (lock applies in the checkout); bench with the jtag run's captures across a core reset"
bht_top_20_route,917a3f8,bht_top,5_route,-92.9,-9665.0,-12.3,,2585,,84.8,"new RTL (divider through reset, TAP fail-flag copy); placement at max_phi_coef 1.03; global-route stage -7.2 ps, +2.1 ps hold at FF alone on every endpoint, hot-spot overflow 27; route 8 threads 1 h 42 min: 51756, 12455, 11750, 2585 violations; extracted, one corner a session: setup SS, hold FF every endpoint; ECO stage stopped in its first router iteration"
bht_top_20_route,2859f16,bht_top,6_final,-218.4,-11715.2,1.9,,1373,,84.8,"ECO stage on this run's route (08:45 to 12:19, eight threads): main session repair on wire-load estimates of changed nets, 1220 violations after iteration 5; FF session, hold -2.1 ps, 35 buffers, DRT-1231 on scan-enable pins in attempts 1 to 4, 1373 violations; final extracted one mode and corner a session: setup SS, hold FF; shift hold -9.8 ps at FF; no sign-off run"
bht_top_20_signoff,2c8a793,bht_top,6_final,-218.4,-11720.0,1.9,,1298,,84.8,"sign-off of run bht_top_20_route's final (every check, drc alone after): SIGNOFF FAIL, 22 checks pass; routing 1298 violations and 484 shorts, lvs 43 shorted nets, drc 73 markers in 236 windows, slew 4.56 ns on the scan enable tree (1408 pins), clk port skew 68.9 ps, clock slew 64.4 ps on 20 pins"
bht_top_21_eco,d92725b,bht_top,5_2_eco,-96.9,-7426.8,-1.4,,802,,,"ECO stage on run bht_top_20_route's route, repair on placement estimates of changed nets (-14.2 ps by its own count) and scan enable slew without case analysis; main session's database extracted, setup at SS alone, 56 slew violations; hold is the FF session's opening line at FF alone; route 29025 to 802 violations after iterations 0 to 5 (attempt 3; attempt 2 stopped on check_supply, mended)"
bht_top_22_eco,0b02bcd,bht_top,5_2_eco,-71.7,-4673.3,,,1080,,,"ECO stage's second pass on run bht_top_21_eco's first-pass database (changed nets at 1.2 times the kit's RC): repair -80.2 to -219.3 ps by its own count after 75 buffer removals; route 29426 to 1080 violations after iterations 0 to 5, one attempt; extracted, setup at SS alone, 31 slew violations; worst path through a 330 um net left by the buffer removals"
bht_top_22_eco,0b02bcd,bht_top,6_final,-72.3,-4735.4,1.3,,1322,,84.9,"FF session: hold -0.7 ps at FF, 11 buffers, DRT-1231 on SE pins in attempts 1 to 3, 1322 violations after attempt 4; final reports extracted, one mode and corner a session; shift hold -9.8 ps at FF on the flow's SDC"
bht_top_22_signoff,ce15be9,bht_top,6_final,-72.3,-4735.0,1.3,,1201,,84.9,"sign-off of run bht_top_22_eco's final, every check in one run with --record (31 min, -j 14): SIGNOFF OPEN, 23 checks pass; routing 1201 violations and 430 shorts, lvs 39 shorted nets, drc 71 markers in 5 rules, slew 0.955 ns on 31 pins, clk port skew 69.3 ps, clock slew 65.1 ps on 24 pins"
