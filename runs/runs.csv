run,date,commit,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cells,area um2,utilization %,note
dpd_phase_place_1,2026-12-23,uncommitted before 96a9841,dpd_phase,3_place,33.8,0,not measured,not routed,not routed,28024,4983,47.4,outline 139.968 x 76.68 um too loose; WNS from repair before legalization
dpd_phase_place_2,2026-12-23,uncommitted before 2ffe0f9,dpd_phase,3_place,35.9,0,-9.9,not routed,not routed,20855,4550,49.2,SLVT 51.9% over the 28% limit; 1798 supply pins of new buffers open
dpd_phase_place_3,2026-12-23,2ffe0f9,dpd_phase,3_place,17.6,0,-9.4,not routed,not routed,20921,4562,49.4,SLVT 0%; all placed and floorplan checks pass; func mode WNS 103.2
trona_dpd_place_1,2026-12-23,b817d7e,trona_dpd,3_place,-9.8,-26.8,-12.0,not routed,not routed,9852,43749,72,interim partition abstract 140 x 69.12 um; scan not stitched; worst paths are partition test_so to the top's scan ports
trona_dpd_place_2,2026-12-23,6c45824,trona_dpd,3_place,-8.8,-28.1,-7.3,20 (global route),not routed,9873,43752,72,top chains stitched (4 x 486) with a pclk lockup latch; overflow at the keep-out's east corners; global route 33 min
trona_dpd_place_3,2026-12-23,de6dc5e with TOP_SCAN_CHAINS = 4,trona_dpd,3_place,73.7,0,-5.1,0 (global route),not routed,9589,42795,70,real partition views 140 x 67.5 um; 2 um row ring round the keep-out; 15 coef nets over the slew limit
dpd_phase_place_4,2026-12-23,uncommitted after bd00927,dpd_phase,3_place,-117.8,-555.7,not measured,not routed,not routed,20926,4562,49.4,AND with test_mode on each test_so; test_mode to test_so timed port to port in the flow SDC; reverted
trona_dpd_place_4,2026-12-23,5eea48a,trona_dpd,3_place,15.3,0,-4.5,0 (global route),not routed,9575,42796,70,six top chains of 323 and 324 flops (partition 342 and 343); worst path out_valid register to its pin; 9 nets over the slew limit
dpd_phase_cts_1,2026-12-23,07b96dd,dpd_phase,4_cts,10.5,0,10.0,not routed,not routed,22310,4696,50.8,macro clocks on own buffers 41 to 52 ps ahead (slow) 22 to 29 (fast); 1059 hold buffers on 448 endpoints; skew 23.8 ps slow; a first try on leaf nets put macros 67 to 102 ps late and was stopped
dpd_phase_route_1,2026-12-23,07b96dd,dpd_phase,6_final,6.3,0,7.6,0 (global route),0 (detailed router),22364,4707,50.9,extracted per corner; GDS written; global route repair from -89.9 ps on table inputs to +1.6; fast hold under the 10 ps margin; utilization under 53% since no macro-input hold buffers were needed
dpd_phase_signoff_1,2026-12-23,8f3bafe,dpd_phase,signoff,71.7,0,7.6,0,0 (deck on 36 of 98 windows),22364,4707,50.9,"SIGNOFF FAIL: 23 passed; structure unread inputs, test_so port buffers, gatesim fault hook names, IR 1.29% over 1%, no record row"
dpd_phase_signoff_2,2026-12-23,e085426 (copy of the results),dpd_phase,signoff,71.3,0,7.9,0,0 (deck on 36 of 98 windows),20130 logic,9448 die,,SIGNOFF FAIL: 25 passed; slew 0.3214 ns over 0.32 on BIST compare nets; gatesim fault hook; IR 0.585%
dpd_phase_route_2,2026-12-23,08f49a5,dpd_phase,6_final,16.5,0,8.1,0 (global route),0 (detailed router),22430,4711,51.0,narrowed tap bus; buffered scan ports; M5 pairs every 2.7 um; slew margin 20%; views one corner a session
trona_dpd_route_1,2026-12-23,08f49a5,trona_dpd,6_final,5.6,0,-10.5,0 (global route),0 (detailed router),10817,42919,70.2,first top GDS; partitions on the port net with 3 delay stages ahead of the register tree; 719 hold buffers at the tree; 96 hold misses from partition outputs
trona_dpd_signoff_1,2026-12-23,08f49a5,trona_dpd,signoff,5.6,0,-10.5,0,64 M6.W.3 markers,8692 synthesized,61250 die,70.2,SIGNOFF FAIL: 22 passed; structure and crossings unlisted; slew at partition clock buffers; hold; port skew 80 ps; IR; M6 pin width
dpd_phase_signoff_3,2026-12-23,08f49a5,dpd_phase,signoff,70.6,0,8.1,0,0 judged (36 of 98 windows),24205 synthesized,9448 die,51.0,SIGNOFF FAIL only on five stale pending rows; figures recorded in runs/signoff.csv
dpd_phase_signoff_4,2026-12-23,08f49a5,dpd_phase,signoff,70.6,0,8.1,0,0 judged (36 of 98 windows),24205 synthesized,9448 die,51.0,SIGNOFF PASS: 28 passed; IR 0.59%; power 49.9 mW
dpd_phase_signoff_5,2026-12-24,8721938 (database of 08f49a5),dpd_phase,signoff,70.6,0,8.1,0,0 judged (36 of 98 windows),24205 synthesized,9448 die,51.0,"SIGNOFF PASS: 28 passed, with the table models that Icarus compiles"
trona_dpd_route_2,2026-12-24,8721938,trona_dpd,6_final,38.3,0,0.7,0 (global route),0 (detailed router),11579,42982,70.3,dense M8/M9 mesh; partition clocks at the port; port registers on own taps; hold ECO stage crashed in detailed route (exit 139) and is not used
trona_dpd_signoff_2,2026-12-24,8721938,trona_dpd,signoff,31.7,0,-3.2,0,0 judged (126 of 630 windows),8692 synthesized,61250 die,70.3,SIGNOFF FAIL: 26 passed; hold -3.2 ps on 7 input paths; port skew 65.7 ps; clock slew 91 ps at TT; 2 repair buffers at 0.341 ns; IR 1.71%
trona_dpd_flat_1,2026-12-24,8721938,trona_dpd + 4 x dpd_phase,flat timing,-24.1,-24.1,-39.1,n/a,n/a,88878,61250,n/a,FLAT FAIL: boundary paths setup +40.2 and hold +35.7 slow and -3.7 fast (3); top port paths miss against budgets from the all-register mean
trona_dpd_route_3,2026-12-24,dea6bfa,trona_dpd,6_final,28.5,0,-17.0,0 (global route),0 (detailed router),11879,43030,70.4,leaf buffers beside their loads; port registers on repeated trunks; 35% slew margin at global route; one trunk crossed the keep-out and its group missed hold by 17 ps
trona_dpd_signoff_3,2026-12-24,dea6bfa,trona_dpd,signoff,35.0,0,-17.0,0,0 judged,8692 synthesized,61250 die,70.4,SIGNOFF FAIL: clock slew and repair-buffer slew now pass; port skew 83.1 ps on 8 registers and hold -17.0 ps on 30 endpoints from the trunk through the keep-out; levels fails on the rebuilt partition GDS; exceptions read a file being edited
dpd_phase_signoff_6,2026-12-24,8b783c6 (database of 6a9517e),dpd_phase,signoff,70.6,0,8.1,0,0 judged (36 of 98 windows),24205 synthesized,9448 die,51.0,SIGNOFF PASS: 27 passed on the rebuilt GDS; every figure as dpd_phase_signoff_5
trona_dpd_route_4,2026-12-24,8b783c6,trona_dpd,6_final,18.7,0,-3.0,0 (global route),0 (detailed router),11241,42982,70.3,partitions on repeated trunks (80 um) with delay stages; clk pins within 15 ps at the tree stage; port-register trunks beside the keep-out
trona_dpd_signoff_4,2026-12-24,44bf0da (database of 8b783c6),trona_dpd,signoff,22.3,0,-1.9,0,0 judged (126 of 630 windows),8692 synthesized,61250 die,70.3,SIGNOFF FAIL: 26 passed; hold -1.9 ps on in_data[50]; port skew 73.6 ps on 16 east output registers; electrical only on its stale pending row; IR 1.72%; 220.5 mW
trona_dpd_route_5,2026-12-24,7f5a326,trona_dpd,6_final,4.0,0,-5.0 (with 10 ps added on the sample inputs),0 (global route),0 (detailed router),11462,42999,70.3,repair after the tree asks 10 ps more hold of the sample inputs; 944 hold buffers at the tree
trona_dpd_signoff_5,2026-12-24,e8878ab (database of 7f5a326),trona_dpd,signoff,9.5,0,-1.8,0,0 judged (126 of 630 windows),8692 synthesized,61250 die,70.3,SIGNOFF FAIL: 26 passed; hold -1.8 ps on one scan path; port skew 72.1 ps on 40 east output registers; electrical only on its stale pending row (now removed); IR 1.72%; 220.6 mW
trona_dpd_flat_2,2026-12-24,094e1cd,trona_dpd + 4 x dpd_phase,flat timing,8.8,0,-1.8,n/a,n/a,88878,61250,n/a,"FLAT FAIL on one path: the scan hold path of trona_dpd_signoff_5 (-1.8 ps); every partition-boundary path closes (setup +8.8 ps, hold +6.3 ps at the fast corner)"
trona_dpd_route_6,2026-12-24,f2fcc89,trona_dpd,6_final,9.3,0,-1.9 (with 10 ps added on the sample inputs),0 (global route),0 (detailed router),11932,43033,70.4,"hold repair to 15 ps at global route; 1,869 hold buffers"
trona_dpd_signoff_6,2026-12-24,f2fcc89,trona_dpd,signoff,14.4,0,-1.9,0,0 judged (126 of 630 windows),8692 synthesized,61250 die,70.4,SIGNOFF OPEN: 27 passed; hold -1.9 ps on one scan path; port skew 72.1 ps on 40 east output registers; IR 1.72%; 220.6 mW
trona_dpd_flat_3,2026-12-24,f2fcc89,trona_dpd + 4 x dpd_phase,flat timing,13.9,0,-1.9,n/a,n/a,88878,61250,n/a,"FLAT FAIL on one path: the scan hold path of trona_dpd_signoff_6 (-1.9 ps); every partition-boundary path closes (setup +13.9 ps, hold +6.9 ps at the fast corner)"
trona_dpd_eco_1,2026-12-24,28b7e58 (database of trona_dpd_route_4),trona_dpd,hold ECO (copy),20.4,0,-5.1,n/a,0 (detailed router),11257,42984,70.3,first try crashed in detailed route as on route_2; with every signal wire rerouted it completes but fast hold moved from -3.0 to -5.1 ps; stage kept out of the chain
trona_dpd_cts_allowance_1,2026-12-24,uncommitted trial on 8b783c6,trona_dpd,4_1_cts (copy),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,port-register groups aimed ahead by 0.42 ps a micron of trunk: no tap early enough (east groups 77 to 88 ps off the target); change not kept (see trona_dpd_route_4)
trona_dpd_eco_2,2026-12-24,2383b5a (database of trona_dpd_route_6),trona_dpd,hold ECO (copy),9.3,0,1.9,n/a,0 (detailed router; 3 nets routed again),11934,43033,70.4,incremental ECO: 2 hold buffers on the one failing scan endpoint (-1.9 to +21.2 ps); unchanged nets held as special for the router; 62 s at four threads; GDS and sign-off not run
dpd_phase_route_3,2026-12-24,7467c7c,dpd_phase,6_final,-20.3 (global route),see signoff_7,9.8 (global route),0 (global route),0 (detailed router),22653,4727,53.3,outline 139.968 x 64.8 um for 53%; 7 chains of 244 to 245 flops; 1308 hold buffers
dpd_phase_signoff_7,2026-12-24,7115336 (database of dpd_phase_route_3),dpd_phase,signoff,65.2,0,6.7,0,0 judged,24207 synthesized,9070 die,53.3,SIGNOFF PASS: 28 passed; die area 9069.9 um2 inside the 9000 to 9150 goal; figures recorded
trona_dpd_route_7,2026-12-24,7467c7c,trona_dpd,5_2_route (stopped),1.0 (global route),0,14.1 (global route),0 (global route),30 after 47 passes (detailed router),not counted,58236 die,n/a,outline 341.28 x 170.64 um; port clocks chosen on global routes (worst 42.2 to -13.4 ps); router stuck on u_phase2 M5 pins under the top's M5 straps
dpd_phase_route_4,2026-12-24,e7aa1c6 (make signoff from a clean checkout),dpd_phase,6_final,see signoff_8,0,see signoff_8,0 (global route),0 (detailed router),22647,4727,53.33,same outline and result as dpd_phase_route_3
dpd_phase_signoff_8,2026-12-24,e7aa1c6,dpd_phase,signoff,65.2,0,6.7,0,0 judged,24207 synthesized,9070 die,53.33,SIGNOFF PASS: 28 passed; own final checks pass
trona_dpd_route_8,2026-12-24,e7aa1c6 (make signoff from a clean checkout),trona_dpd,6_final,4.4 (global route),0,14.7 (global route),0 (global route),1 (detailed router: M7 spacing at the keep-out),13141,58236 die,n/a,port clocks chosen on global routes: worst 85.9 to -26.2 ps; 13 groups moved
trona_dpd_signoff_8,2026-12-24,e7aa1c6,trona_dpd,signoff,28.0,0,-2.0,0,1 routing violation; DRC 0 judged,8694 synthesized,58236 die,n/a,"SIGNOFF FAIL: 24 passed; open slack (hold -2.0 ps) and clocks (APB-side port skew 66.8 ps); failed routing (1 M7 spacing), ir (2.03%), record (new outline)"
trona_dpd_flat_4,2026-12-24,e7aa1c6,trona_dpd + 4 x dpd_phase,flat timing,-1.7,-1.7,-2.0,n/a,n/a,n/a,58236,n/a,FLAT FAIL: setup -1.7 ps on a u_phase3 boundary path; hold -2.0 ps on the top's scan path
trona_dpd_eco_3,2026-12-24,uncommitted (database of trona_dpd_route_8),trona_dpd,ECO (copy),33.1,0,22.1 at the endpoint,n/a,1 (detailed router: M2 short),13143,58236 die,71.6,hold buffers on the one failing scan endpoint and net3967 routed again from a new global route: the M7 spacing is gone but the second buffer's net shorted on M2 to a held wire over it; 64 passes
trona_dpd_eco_4,2026-12-24,c4c933f (database of trona_dpd_route_8),trona_dpd,ECO (copy),33.1,0,2.5,n/a,0 (detailed router; 93 nets routed again),13143,58236 die,71.6,signal wires on M1 to M3 within 1 um of the new cells routed again too; hold at the endpoint -2.0 to +20.8 ps; 9 minutes at four threads; GDS and sign-off not run
trona_dpd_route_9,2026-12-24,c4c933f (working tree),trona_dpd,6_final,8.8 (global route),0,12.8 (global route),0 (global route),0 (detailed router),13395,58236 die,71.6,partition lags -33.0..+21.7 to -8.8..+6.0 ps at SS with 1 stage and 5 pads; port registers 53.8 to -32.8 ps after one pass; hold shift to extraction mean -1.1 ps worst -21.2 ps
trona_dpd_grt_1,2026-12-24,9a46a2e (working tree; tree database of trona_dpd_route_9),trona_dpd,5_1_grt (copy),n/a,n/a,n/a,0,n/a,n/a,58236 die,n/a,global route again at 2 threads: one pass of port taps ended at -55.2 ps and a second at +16.5 ps
trona_dpd_eco_5,2026-12-24,c4c933f,trona_dpd,ECO,22.6,0,-0.2,n/a,0 (detailed router; 159 nets routed again),13409,58236 die,71.6,7 endpoints under 0 ps buffered (worst -1.2 ps); input_samples[53] went from +2.2 to -0.2 ps; held nets came back with rebuilt wires (see trona_dpd_signoff_9)
trona_dpd_signoff_9,2026-12-24,c4c933f (database of trona_dpd_eco_5),trona_dpd,signoff,see note,0,see note,n/a,13533 routing violations,n/a,58236 die,n/a,slack and ir pass; port skew 44.96 ps (8 of 269 over); equiv 3 and rtl 39 registers differ (gated port registers moved off their clock gate); routing and lvs fail on the ECO's rebuilt wires
trona_dpd_flat_5,2026-12-24,c4c933f (database of trona_dpd_eco_5),trona_dpd + 4 x dpd_phase,flat timing,22.6,0,-7.8,n/a,n/a,n/a,58236,n/a,FLAT FAIL: setup closes (u_phase3 boundary +154.6 ps); hold -7.8 ps at FF on 8 paths into u_phase0
dpd_phase_route_5,2026-12-24,6f914bc (make signoff from a clean checkout),dpd_phase,6_final,see signoff_9,0,see signoff_9,0 (global route),0 (detailed router),22647,4727,53.33,same result as dpd_phase_route_3 and _4
dpd_phase_signoff_9,2026-12-24,6f914bc,dpd_phase,signoff,65.2,0,6.7,0,0 judged,24207 synthesized,9070 die,53.33,SIGNOFF PASS: 28 passed
trona_dpd_route_10,2026-12-24,6f914bc (make signoff from a clean checkout),trona_dpd,6_final,see signoff_10,0,see signoff_10,0 (global route),0 (detailed router),14746,58236 die,71.8,2 delay stages and 8 pads; partition lags -4.7..+11.9 ps at SS; port taps -25.9 ps after one pass and -53.8 ps after two
trona_dpd_signoff_10,2026-12-24,6f914bc,trona_dpd,signoff,14.3,0,8.5,0,0,8694 synthesized,58236 die,71.8,SIGNOFF FAIL: 27 passed; clocks (port skew 44.7 ps against 43.4 ps) and record (setup +14.3 ps against +42.8 ps recorded)
trona_dpd_flat_7,2026-12-24,6f914bc,trona_dpd + 4 x dpd_phase,flat timing,14.3,0,-0.6,n/a,n/a,n/a,58236,n/a,FLAT FAIL: hold -0.6 ps at FF on one path into u_phase0; setup closes
trona_dpd_route_11,2026-12-24,6f914bc (make top-final on the partition of make_signoff_1),trona_dpd,6_final,9.1 (global route),0,21.7 (global route),0 (global route),0 (detailed router),14703,58236 die,71.8,2 delay stages and 8 pads; partition lags -8.0..+10.1 ps at SS; port taps 51.2 to 16.5 ps in two passes; 4420 hold buffers
trona_dpd_signoff_11,2026-12-24,6f914bc,trona_dpd,signoff --record,42.8,0,9.3,0,0,8694 synthesized,58236 die,71.8,every check passed; failed only on the pending rows left with nothing under them; figures recorded
trona_dpd_flat_6,2026-12-24,6f914bc (databases of trona_dpd_route_11),trona_dpd + 4 x dpd_phase,flat timing,42.8,0,0.8,n/a,n/a,n/a,58236,n/a,FLAT PASS: boundary setup +108.9 ps and hold +7.3 ps at worst
dpd_phase_release_9,2026-12-24,6f914bc (database of dpd_phase_route_4),dpd_phase,signoff --release,65.2,0,6.7,0,0,24207 synthesized,9070 die,53.33,SIGNOFF PASS: 29 passed with the lock compared
trona_dpd_ir_11,2026-12-24,474e1d6 with the feed table regenerated (database of trona_dpd_route_11),trona_dpd,signoff --only ir,n/a,n/a,n/a,n/a,n/a,n/a,58236 die,n/a,IR 1.75% (VDD) and 1.75% (VSS) at u_phase1 with the feed points of this outline; 1.59% with the stale table of the 350 um outline
trona_dpd_release_11,2026-12-24,6f914bc with the feed table regenerated (database of trona_dpd_route_11),trona_dpd,signoff --release,42.8,0,9.3,0,0,8694 synthesized,58236 die,71.8,SIGNOFF PASS: 30 passed with the lock compared and signoff/pending empty; IR 1.75%
trona_dpd_place_5,2026-12-24,6a1518a,trona_dpd,3_3_place_gp (failed),n/a,n/a,n/a,n/a,n/a,n/a,58236 die,n/a,scan stitch stopped on invalid command name net_driver: the port register walk asked for clock gates without the shared clock procedures; fixed in ccc7990
trona_dpd_cts_2,2026-12-24,ccc7990,trona_dpd,4_1_cts (failed),n/a,n/a,n/a,n/a,n/a,n/a,58236 die,n/a,STA-0567: set_clock_uncertainty with -setup and -hold values in one command; split in 6f914bc
trona_dpd_eco_4a,2026-12-24,uncommitted (database of trona_dpd_route_8),trona_dpd,ECO (copy; stopped),n/a,n/a,n/a,n/a,n/a,n/a,58236 die,n/a,neighbour rule on every layer and clock nets picked 117 nets including clock trunks and leaves; stopped before routing and narrowed to M1 to M3 signal wires (trona_dpd_eco_4)
trona_dpd_cts_3,2026-12-24,uncommitted before c595c2c (placement of trona_dpd_route_11),trona_dpd,4_1_cts (copy; stopped),n/a,n/a,n/a,n/a,n/a,n/a,58236 die,n/a,first port_rounds judged its entry state without the new groups (14.0 ps: their registers had no clock yet) and undid every group (71.9 ps); entry worst now measured before grouping (c595c2c). Two such tree stages side by side at 8 threads gave the same rounds and an identical database
trona_dpd_cts_4,2026-12-24,c595c2c (placement of trona_dpd_route_11),trona_dpd,4_1_cts (copy),n/a,n/a,n/a,n/a,n/a,n/a,58236 die,n/a,port taps: 42 groups; round 5 of 8 kept at 18.3 ps (18.2 rebuilt); two runs side by side gave byte-identical 4_1_cts.odb
trona_dpd_grt_2,2026-12-24,c595c2c (tree database of trona_dpd_cts_4),trona_dpd,5_1_grt (failed),n/a,n/a,n/a,n/a,n/a,n/a,58236 die,n/a,port pass 1 (26 groups over 15 ps; worst 80.6 ps) stopped on dbNet_create NULL: trunk names counted from 1 again and met those that the tree stage had kept; fixed in 0e7d7ac. The first start of make_signoff_3 at c595c2c was stopped during the partition build
trona_dpd_route_12,2026-12-24,0e7d7ac (copy; global-route hook in an error wrapper; placement of trona_dpd_route_11),trona_dpd,6_final,30.8,0,6.7,0,0,8694 synthesized,58236 die,71.8,port taps measured as sets: tree stage 18.2 ps; global route 26.7 then 14.7 ps; 4386 hold buffers; run record trona_dpd_route_12
trona_dpd_signoff_12,2026-12-24,0e7d7ac (copy; database of trona_dpd_route_12),trona_dpd,signoff,30.8,0,6.7,0,0,8694 synthesized,58236 die,71.8,every check passed; clocks and record failed only on pending rows with nothing under them (removed in 0684035); port skew 40.4 ps at FF on a gated port register; IR 1.75%; lock not applicable in the copy
trona_dpd_flat_8,2026-12-24,0e7d7ac (copy; databases of trona_dpd_route_12 and dpd_phase_route_5),both,flat timing,30.8,0,4.9,n/a,n/a,n/a,n/a,n/a,FLAT PASS in 412 s; boundary hold +14.2 ps at worst (u_phase0 in at FF)
dpd_phase_route_6,2026-12-24,0e7d7ac (make signoff from a clean checkout; make_signoff_3),dpd_phase,6_final,see signoff_10,0,see signoff_10,0 (global route),0 (detailed router),22647,4727,53.33,views byte-identical to dpd_phase_route_5
dpd_phase_signoff_10,2026-12-24,0e7d7ac,dpd_phase,signoff,65.2,0,6.7,0,0 judged,24207 synthesized,9070 die,53.33,SIGNOFF PASS: 28 passed (lock not applicable in the clone)
trona_dpd_route_13,2026-12-24,0e7d7ac (make signoff from a clean checkout; make_signoff_3),trona_dpd,6_final,see signoff_13,0,see signoff_13,0 (global route),0 (detailed router),14667,58236 die,71.8,same final DEF and netlist as trona_dpd_route_12; 4386 hold buffers
trona_dpd_signoff_13,2026-12-24,0e7d7ac (clone fast-forwarded to 0684035 before the top's sign-off; no stage input changed),trona_dpd,signoff,30.8,0,6.7,0,0,8694 synthesized,58236 die,71.8,SIGNOFF PASS: 29 passed with signoff/pending empty; port skew 40.4 ps at FF; IR 1.75%
trona_dpd_flat_9,2026-12-24,0e7d7ac,trona_dpd + 4 x dpd_phase,flat timing,30.8,0,4.9,n/a,n/a,n/a,58236,n/a,FLAT PASS in 401 s; boundary setup +86.3 ps and hold +14.2 ps at worst
trona_dpd_record_13,2026-12-24,f9547e5 (databases of make_signoff_3; the record committed in ccf913c),trona_dpd,signoff --record,30.8,0,6.7,0,0,8694 synthesized,58236 die,71.8,SIGNOFF PASS: 29 passed; 17 figures written to runs/signoff.csv (setup 42.8 -> 30.8 ps; hold 9.3 -> 6.7 ps)
dpd_phase_release_10,2026-12-24,f9547e5 (database of dpd_phase_route_6),dpd_phase,signoff --release,65.2,0,6.7,0,0 judged,24207 synthesized,9070 die,53.33,SIGNOFF PASS: 29 passed with the lock compared
trona_dpd_release_13,2026-12-24,ccf913c (database of trona_dpd_route_13),trona_dpd,signoff --release,30.8,0,6.7,0,0,8694 synthesized,58236 die,71.8,SIGNOFF PASS: 30 passed with the lock compared and signoff/pending empty; record equal to trona_dpd_record_13
trona_dpd_eco_6,2026-12-25,uncommitted before e874f1b,trona_dpd,6_1_fill (ECO),not measured,not measured,not measured,0,0 router,21 gates added,58236 die,71.8,test patch (ID version only) with structural cone comparison; 1116 nets beside the new cells routed again; replaced
trona_dpd_eco_7,2026-12-25,uncommitted before e874f1b,trona_dpd,detailed route (ECO),not measured,not measured,not measured,0,14 router,97 gates 4 registers,58236 die,71.8,capture-on-commit plan proved by SAT; legalizer placement; 14 M2 shorts to held wires after 7 of 64 iterations; stopped
trona_dpd_eco_8,2026-12-25,uncommitted before e874f1b,trona_dpd,detailed route (ECO),not measured,not measured,not measured,0,11 router,97 gates 4 registers,58236 die,71.8,10 iterations left 11 M2 shorts between new nets and held wires over new cells; second route in the session stopped on DRT-0218
trona_dpd_eco_9,2026-12-25,uncommitted before e874f1b,trona_dpd,detailed route (ECO),not measured,not measured,not measured,0,733 router at first,97 gates 4 registers,58236 die,71.8,248 nets with M1 or M2 wires over new cells routed again (457 nets); stopped: other nets must keep their wires
trona_dpd_eco_10,2026-12-25,uncommitted before e874f1b,trona_dpd,6_1_fill (ECO),not measured,not measured,not measured,0,0 router,135 (incl. 34 hold buffers),58236 die,71.8,new cells in free row stretches (no cell and no M1 or M2 wire); 215 nets routed; 4.5 min
trona_dpd_eco_11,2026-12-25,5b279c7,trona_dpd,6_final (ECO),-109.4,not measured,7.2,0,4 in sign-off,135 added 56 removed,58236 die,71.8,make top-eco; 34 hold buffers to 22 ps on an estimate without the new wires; setup -109.4 ps at irq_status[1]; 4 corner-spacing violations to held wires
capture_on_commit_signoff_1,2026-12-25,5b279c7 (database of trona_dpd_eco_11),trona_dpd-capture_on_commit,signoff,-109.4,-212.6,7.2,0,4,135 added,58236 die,71.8,SIGNOFF FAIL: slack; routing (4 Corner_Spacing); drc (GDS removed by the next stage run during the check)
trona_dpd_eco_12,2026-12-25,uncommitted before c0a1998,trona_dpd,6_final (ECO),not measured,not measured,not measured,0,0 router,121 added 56 removed,58236 die,71.8,setup guard on the same estimate; superseded before sign-off
trona_dpd_eco_13,2026-12-25,uncommitted before c0a1998,trona_dpd,detailed route (ECO),not measured,not measured,not measured,0,1980 router,121 added,58236 die,71.8,checker over the routed area then a second route in the same session read stale data; stopped
trona_dpd_eco_14,2026-12-25,uncommitted before c0a1998,trona_dpd,detailed route (ECO),not measured,not measured,not measured,0,not measured,not measured,58236 die,71.8,repair rounds in sessions of their own; stopped for the change of trona_dpd_eco_15
trona_dpd_eco_15,2026-12-25,uncommitted before c0a1998,trona_dpd,6_0_eco (stopped),not measured,not measured,not measured,0,not routed,not measured,58236 die,71.8,every net estimated from the placement: the start's hold 84 ps off at response_rdata[8]; stopped on EST-0104 after removing a buffer
trona_dpd_eco_16,2026-12-25,c0a1998,trona_dpd,6_final (ECO),21.8,0,7.1,0,0,101 added 56 removed,58236 die,71.8,new nets loaded with their bounding box's wire; no hold buffer; 181 nets then 3 repair rounds (9 + 1 + 1 nets); 11.5 min; files removed by a rebuild during its sign-off
capture_on_commit_signoff_2,2026-12-25,c0a1998 (database of trona_dpd_eco_16),trona_dpd-capture_on_commit,signoff (interrupted),21.8,0,7.1,0,0,101 added,58236 die,71.8,slack; clocks and routing passed before the ECO's files were removed by a rebuild; stopped
trona_dpd_eco_17,2026-12-25,c0a1998,trona_dpd,6_final (ECO),21.8,0,7.1,0,0,101 added 56 removed,58236 die,71.8,the same stage again; 11.7 min; own scripts: final checks; SCAN; RESET-X and MBIST (3232 cycles) pass
capture_on_commit_record_3,2026-12-25,c0a1998 (database of trona_dpd_eco_17; record committed in 4b42546),trona_dpd-capture_on_commit,signoff --record,21.8,0,7.1,0,0,8698 synthesized,58236 die,71.8,SIGNOFF PASS: 30 passed; frozen 10 of 10; 17 figures written to runs/signoff.csv
capture_on_commit_release_4,2026-12-25,4b42546 (database of trona_dpd_eco_17),trona_dpd-capture_on_commit,signoff --release,21.8,0,7.1,0,0,8698 synthesized,58236 die,71.8,SIGNOFF PASS: 31 passed with the lock compared and signoff/pending empty; record equal to capture_on_commit_record_3
dpd_phase_route_7,2026-12-25,cfc1bd9 (make_signoff_4),dpd_phase,6_final,65.2,0,6.7,0,0,24207 synthesized,9070 die,53.33,the same final DEF as dpd_phase_route_6
dpd_phase_signoff_11,2026-12-25,cfc1bd9 (make_signoff_4),dpd_phase,signoff,65.2,0,6.7,0,0,24207 synthesized,9070 die,53.33,SIGNOFF PASS: 28 passed
trona_dpd_route_14,2026-12-25,cfc1bd9 (make_signoff_4),trona_dpd,6_final,30.8,0,6.7,0,0,8694 synthesized,58236 die,71.8,the same final DEF as trona_dpd_route_13 (release 1.2)
trona_dpd_signoff_14,2026-12-25,cfc1bd9 (make_signoff_4),trona_dpd,signoff,30.8,0,6.7,0,0,8694 synthesized,58236 die,71.8,SIGNOFF PASS: 29 passed
trona_dpd_flat_10,2026-12-25,4b42546 (make_signoff_4; databases of dpd_phase_route_7 and trona_dpd_route_14),trona_dpd,flat timing,30.8,0,4.9,0,not judged,88878,58236 die,71.8,FLAT PASS
make_signoff_4,2026-12-25,cfc1bd9 pulled to 4b42546 after the top's sign-off,all,make signoff,30.8,0,6.7,0,0,88878,58236 die,71.8,1.2 levels and scripts pass; ECO stage stopped on an empty RTL list (fixed in 9d8dcfa)
trona_dpd_eco_18,2026-12-25,9d8dcfa (make eco-signoff in make_signoff_4),trona_dpd,6_1_fill (ECO),not measured,not measured,not measured,0,0 router,101 added 56 removed,58236 die,71.8,stopped after the repair rounds: do-6_final.sdc copies 5_route.sdc (fixed in 8506656)
trona_dpd_eco_19,2026-12-25,8506656 (make eco-signoff in make_signoff_4),trona_dpd,6_final (ECO),21.8,0,7.1,0,0,101 added 56 removed,58236 die,71.8,the same final DEF as trona_dpd_eco_17
capture_on_commit_signoff_5,2026-12-25,8506656 (database of trona_dpd_eco_19),trona_dpd-capture_on_commit,signoff,21.8,0,7.1,0,0,8698 synthesized,58236 die,71.8,SIGNOFF PASS: 30 passed; every figure equal to capture_on_commit_record_3; record compared
trona_dpd_flat_11,2026-12-25,8506656 (databases of dpd_phase_route_7 and trona_dpd_eco_19),trona_dpd-capture_on_commit,flat timing,21.8,0,4.9,0,not judged,88876,58236 die,71.8,FLAT PASS; boundary setup +85.8 ps and hold +14.0 ps at worst
trona_dpd_eco_20,2026-12-25,5811f3a,trona_dpd,6_final (ECO),not measured,not measured,not measured,0,0 router,101 added 56 removed,58236 die,71.8,the stage at HEAD after the eco_cones.py clean-up: the same plan and the same final DEF as trona_dpd_eco_17 and eco_19; 10.2 min
trona_dpd_eco_21,2026-12-25,7b1819b,trona_dpd,6_final (ECO),not measured,not measured,not measured,0,0 router,101 added 56 removed,58236 die,71.8,comments and names only changed in the stage; the same final DEF as trona_dpd_eco_17; 8.7 min
dpd_phase_route_8,2026-12-25,237f91d (make_signoff_5),dpd_phase,6_final,65.2,0,6.7,0,0,24207 synthesized,9070 die,53.33,the same final DEF as dpd_phase_route_6; 25 min to the views at 8 threads
trona_dpd_route_15,2026-12-25,237f91d (make_signoff_5),trona_dpd,6_final,30.8,0,6.7,0,0,8694 synthesized,58236 die,71.8,the same final DEF and netlist as trona_dpd_route_13 (release 1.2); 46 min at 8 threads
dpd_phase_signoff_12,2026-12-25,237f91d (make_signoff_5),dpd_phase,signoff,65.2,0,6.7,0,0,24207 synthesized,9070 die,53.33,SIGNOFF PASS: 29 passed; lock compared
trona_dpd_signoff_15,2026-12-25,237f91d (make_signoff_5),trona_dpd,signoff,30.8,0,6.7,0,0,8694 synthesized,58236 die,71.8,SIGNOFF PASS: 30 passed; lock compared
trona_dpd_flat_12,2026-12-25,237f91d (make_signoff_5; databases of dpd_phase_route_8 and trona_dpd_route_15),trona_dpd,flat timing,30.8,0,4.9,0,not judged,88878,58236 die,71.8,FLAT PASS; boundary hold +14.2 ps at worst
trona_dpd_eco_22,2026-12-25,237f91d (make_signoff_5),trona_dpd,6_final (ECO),21.8,0,7.1,0,0,101 added 56 removed,58236 die,71.8,the same final DEF as trona_dpd_eco_17; three repair rounds (9 nets then net5407 twice); 12 min with synthesis
capture_on_commit_signoff_6,2026-12-25,237f91d (make_signoff_5; database of trona_dpd_eco_22),trona_dpd-capture_on_commit,signoff,21.8,0,7.1,0,0,8698 synthesized,58236 die,71.8,SIGNOFF PASS: 31 passed; lock and record compared; frozen 0 moved 101 added 56 removed 240 nets
trona_dpd_flat_13,2026-12-25,237f91d (make_signoff_5; databases of dpd_phase_route_8 and trona_dpd_eco_22),trona_dpd-capture_on_commit,flat timing,21.8,0,4.9,0,not judged,88876,58236 die,71.8,FLAT PASS; boundary setup +85.8 ps and hold +14.0 ps at worst
make_signoff_5,2026-12-25,237f91d,all,make signoff,21.8,0,6.7,0,0,88876,58236 die,71.8,one uninterrupted make signoff from a clean clone: SIGNOFF PASS at all three levels and every own script; exit 0 in 9427 s
trona_dpd_eco_23,2026-12-25,dcc92cc (make eco-signoff in the build of make_signoff_5),trona_dpd,6_final (ECO),21.8,0,7.1,0,0,101 added 56 removed,58236 die,71.8,run again because the bench patch is in the synthesis stamp; the same final DEF as trona_dpd_eco_17 and eco_22; 13 min with synthesis
capture_on_commit_signoff_7,2026-12-25,dcc92cc (database of trona_dpd_eco_23),trona_dpd-capture_on_commit,signoff,21.8,0,7.1,0,0,8698 synthesized,58236 die,71.8,SIGNOFF PASS: 31 passed with the bench of dcc92cc (gatesim 24 of 24); lock and record compared; every figure equal to capture_on_commit_signoff_6
trona_dpd_flat_14,2026-12-25,dcc92cc (databases of dpd_phase_route_8 and trona_dpd_eco_23),trona_dpd-capture_on_commit,flat timing,21.8,0,4.9,0,not judged,88876,58236 die,71.8,FLAT PASS; boundary setup +85.8 ps and hold +14.0 ps at worst
capture_on_commit_function_8,2026-12-25,ae708fc (database of trona_dpd_eco_21),trona_dpd-capture_on_commit,signoff --only lock design bench coverage mutants gatesim,not measured,not measured,not measured,0,not judged,8698 synthesized,58236 die,71.8,6 passed after the bench's switch wait became one task; capture_commit log unchanged
trona_dpd_function_1,2026-12-25,uncommitted before the fold commit (RTL and bench of release 1.3 in rtl/ and tb/),trona_dpd,signoff --only lock design bench coverage mutants,not measured,not measured,not measured,not routed,not judged,not synthesized,not measured,not measured,"5 passed: lock, design, bench 16 of 16 with capture_commit, coverage 98.0% lines and 99.2% branches, mutants 30 of 30 and 19 of 20 control (survivor u_phase2.tap_valid_q)"
trona_dpd_view_flat_1,2026-12-25,f44ea54 (release 1.2 databases of make_signoff_5),both,diagnosis,not measured,not measured,not measured,n/a,n/a,n/a,n/a,n/a,"path reports at both levels, pin slews, partition models: write_timing_model drops the derate (8.1 ps of hold on tap_sample_prev[23] at FF), 66.5 ps of clk slew moves every arc by 10.3 ps, 10 fF output load in the clock-to-output delays (12.0 ps)"
trona_dpd_view_flat_2,2026-12-25,2edd74c (release views),both,flat timing and views,30.8,0,4.9,n/a,n/a,n/a,n/a,n/a,"FLAT FAIL: views read hold at FF up to 38.0 ps and setup at SS up to 200.9 ps better than flat timing (rst_n in shift, bounded with -ignore_clock_latency)"
trona_dpd_view_flat_3,2026-12-25,05cbf0f,dpd_phase,views (slow and fast),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"4 x 4 slew grid; checks plus port slack -8.00 ps (hold) and 408.00 ps (setup) over 10656 arcs at each corner"
trona_dpd_view_flat_4,2026-12-25,174e4d1 (views of trona_dpd_view_flat_3),both,flat timing and views,30.8,0,4.9,n/a,n/a,n/a,n/a,n/a,"FLAT FAIL: views still read setup at SS 6.2 ps and hold at FF 2.4 ps better than flat timing"
trona_dpd_view_flat_5,2026-12-25,174e4d1 (release views),both,flat timing and views,30.8,0,4.9,n/a,n/a,n/a,n/a,n/a,"FLAT FAIL, the before figures: hold at FF -18.0 in and -38.0 out, setup at SS -117.4 in and -9.3 out (flat less views)"
trona_dpd_view_flat_6,2026-12-25,uncommitted before edb422f (views of an 8 x 6 grid),both,views only,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"against the flat pin slacks of trona_dpd_view_flat_4: setup at SS -2.7 ps and hold at FF -2.3 ps at worst"
trona_dpd_view_flat_7,2026-12-25,edb422f,dpd_phase,views (slow and fast),n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"8 x 6 slew grid and 3 ps of guard; about 4 min a corner"
trona_dpd_view_flat_8,2026-12-25,edb422f (views of trona_dpd_view_flat_7),both,flat timing and views,30.8,0,4.9,n/a,n/a,n/a,n/a,n/a,"FLAT PASS in 441 s: flat less views +0.7 ps (hold in at FF) and +0.3 ps (setup in at SS) at worst, +2.9 ps mean at most"
trona_dpd_view_flat_9,2026-12-25,edb422f (views of trona_dpd_view_flat_7),both,flat timing case,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"view_hold.sdc halves the view's checks: FLAT FAIL, views read hold into u_phase0 at FF 42.5 ps better"
trona_dpd_route_16,2026-12-25,uncommitted before 8fa7e80 (6e492d2 with the first form of the hold scheme),trona_dpd,6_final,25.2,0,-13.9,0,0,12165,1661.0,71.5,"folded RTL; hold repaired once at global route with 8 ps, BUFx2; 1,984 hold buffers (4,386 in release 1.2); partition lags +30.2 ps at SS after extraction"
trona_dpd_signoff_16,2026-12-25,uncommitted before 8fa7e80 (database of trona_dpd_route_16),trona_dpd,signoff,25.2,0,-13.9,0,0,12165,1661.0,71.5,"SIGNOFF FAIL: slack (hold at 33 endpoints at FF, 6 at TT, 1 at SS) and clocks (port skew 47.4 ps at SS on the gated chain end u_capture.east_data[90]); power without the partitions, whose sign-off was not in that folder"
trona_dpd_eco_24,2026-12-25,uncommitted before 8fa7e80 (copy of trona_dpd_route_16),trona_dpd,6_final (hold ECO),25.6,0,2.8,0,0,not measured,not measured,not measured,"120 endpoints under 2 ps, 192 BUFx2, 312 nets routed, no router violation; signoff --only slack clocks routing electrical: slack 63 of 63, port skew still 47.3 ps"
trona_dpd_eco_25,2026-12-25,uncommitted before 8fa7e80 (copy of trona_dpd_eco_24),trona_dpd,6_final (lag ECO),not measured,not measured,not measured,0,0,not measured,not measured,not measured,"one BUFx4 on the clock port's net next to the port; lags -7.1 to +4.0 ps at SS and -13.9 to +7.7 ps at FF"
trona_dpd_eco_26,2026-12-25,8fa7e80 (copy of trona_dpd_route_16),trona_dpd,6_final (lag and hold ECOs),not measured,not measured,not measured,0,0,not measured,not measured,not measured,"BUFx3_L chosen of six for 11.4 ps; lags 12.1 (SS) and 12.5 ps (FF) at worst; hold ECO 206 buffers, one repair round of 2 nets"
trona_dpd_eco_27,2026-12-25,f1d9189 (copy of trona_dpd_route_16),trona_dpd,6_final (lag ECO),not measured,not measured,not measured,0,0,not measured,not measured,not measured,"stage beside the head of the top's tree on the clock port's net; BUFx2_L for 11.0 ps; 12.7 and 12.5 ps at worst"
trona_dpd_eco_28,2026-12-25,c9e36c7 (copy of trona_dpd_route_16),trona_dpd,6_final (lag ECO),not measured,not measured,not measured,0,0,not measured,not measured,not measured,"stage behind the head of the top's tree; BUFx3_R for 11.0 ps; lags -2.3 to +8.8 ps at SS and -9.8 to +11.3 ps at FF"
trona_dpd_route_17,2026-12-25,e4caa2a (lag_eco.tcl of c9e36c7),trona_dpd,6_final,not measured,not measured,not measured,0,0,not measured,not measured,71.4,"HB4xp67 hold buffers: 920 at global route (1,984 with BUFx2), RSZ-0064 left 4 endpoints; hold ECO 69 buffers; lag ECO found no stage (partitions +36.7 ps at SS)"
trona_dpd_signoff_17,2026-12-25,e4caa2a (database of trona_dpd_route_17),trona_dpd,signoff (stopped after 17 checks),not measured,not measured,not measured,0,not judged,not measured,not measured,not measured,"electrical failed (slew 459 ps at eco_hold5560/A against 320) and slack (output setup -2.7 ps at SS on out_data[91]); clocks passed; stopped when the database was built again"
trona_dpd_route_18,2026-12-25,f75c2f5 (placement and tree of trona_dpd_route_17),trona_dpd,6_final,-69.5,-69.5,-2.1,0,0,12188,1666.8,71.5,"BUFx2 hold buffers: 1,484 at global route (RSZ-0064 left 123 endpoints at FF), hold ECO 458 buffers; the lag ECO's BUFx10 made the lags larger (+60.5 ps at SS)"
trona_dpd_signoff_18,2026-12-25,f75c2f5 (database of trona_dpd_route_18),trona_dpd,signoff,-69.5,-69.5,-2.1,0,0,12188,1666.8,71.5,"SIGNOFF FAIL: slack (setup -69.5 ps at SS into u_phase2/tap_index_prev[0], output setup -49.1 ps on test_so[18], hold -2.1 ps at FF on 3 scan paths), electrical (slew up to 618 ps at 156 hold ECO buffer inputs), levels and record; port skew 24.4 ps; cell area 1,666.8 um2"
trona_dpd_eco_29,2026-12-25,uncommitted before the lag ECO fix (copy of trona_dpd_route_18),trona_dpd,6_final (lag ECO),not measured,not measured,not measured,0,0,not measured,not measured,not measured,"each cell timed by the move of the top's mean arrival: BUFx4_R predicted 28.8 ps at worst and gave 28.6 (SS +5.4 to +28.6, FF -3.8 to +26.4); u_phase1 stays 23 to 26 ps behind the others"
make_signoff_6,2026-12-25,e2fe334,both,stopped in the top's global route,not measured,not measured,not measured,not measured,not judged,not measured,not measured,not measured,"stopped when trona_dpd_route_17 showed that the delay-cell hold buffers broke setup and slew; its partition wrote the final DEF of release 1.2 (fe467a9b0efe)"
dpd_phase_route_9,2026-12-25,f75c2f5 (make_signoff_7),dpd_phase,6_final,65.2,0,6.7,0,0,22647,4727,53.33,the same final DEF as release 1.2 (fe467a9b0efe)
dpd_phase_signoff_13,2026-12-25,f75c2f5 (make_signoff_7),dpd_phase,signoff,65.2,0,6.7,0,0,22647,4727,53.33,"SIGNOFF PASS: 29 checks, lock compared"
trona_dpd_route_19,2026-12-25,f75c2f5 (make_signoff_7),trona_dpd,6_final,-69.5,-69.5,-2.1,0,0,12188,1666.8,71.5,"the same final DEF as trona_dpd_route_18 (94a9f3aa1a6b); 1,942 hold buffers; 143 min for the whole make signoff beside other runs"
trona_dpd_signoff_19,2026-12-25,f75c2f5 (make_signoff_7),trona_dpd,signoff,-69.5,-69.5,-2.1,0,0,12188,1666.8,71.5,"SIGNOFF FAIL: 27 passed; slack, electrical (slew 618 ps at hold ECO buffers) and record failed; port skew 24.4 ps, 221.4 mW, IR 1.75%, goals 6 of 6"
trona_dpd_flat_15,2026-12-25,f75c2f5 (make_signoff_7; databases of dpd_phase_route_9 and trona_dpd_route_19),trona_dpd,flat timing,-67.4,-113.9,-2.1,0,not judged,88876,58236 die,71.5,"FLAT FAIL on the top's setup and hold misses; the views read FF hold and SS setup at most 0.2 ps better than flat timing"
make_signoff_7,2026-12-25,f75c2f5,both,make signoff,-69.5,-69.5,-2.1,0,0,88876,58236 die,71.5,"partition SIGNOFF PASS, top SIGNOFF FAIL, own scripts pass but FLAT FAIL; exit 2 after 143 min"
trona_dpd_eco_30,2026-12-25,uncommitted before the finish_eco commit (copy of trona_dpd_eco_29),trona_dpd,6_final (lag and hold ECOs),not measured,not measured,not measured,0,0,not measured,not measured,not measured,"both ECOs through finish_eco: one BUFx5_L stage (2 nets routed) and 22 hold buffers (44 nets routed), no router violation"
dpd_phase_route_10,2026-12-26,8985bfd (make_signoff_8),dpd_phase,6_final,71.3,0,9.3,0,0,23200,3221.6,52.89,"final DEF 1380ffea3f9b; the flow's final report read +60.8 ps of setup and no hold miss; 35 min to the views at 8 threads"
dpd_phase_signoff_14,2026-12-26,8985bfd (database of dpd_phase_route_10),dpd_phase,signoff,71.3,0,9.3,0,0,23200,3221.6,52.89,"SIGNOFF FAIL on record alone: 3 exceptions (5 recorded), 12,936 timed endpoints (12,544) and 107,164 um of wire (110,130) moved with the registered mbist_select"
dpd_phase_signoff_15,2026-12-26,8985bfd (database of dpd_phase_route_10),dpd_phase,signoff --record,71.3,0,9.3,0,0,23200,3221.6,52.89,"SIGNOFF PASS: 28 checks, 16 figures written to runs/signoff.csv"
trona_dpd_route_20,2026-12-26,99ac25a (make_signoff_8),trona_dpd,6_final,73.2,0,-4.2,0,0,12330,1679.4,71.5,"final DEF 33c3d950d58a; global route read -123.0 ps (out_data[94]) in the flow's view with 574 hold misses after 1,848 hold buffers; lag ECO BUFx12 leaves 18.7 ps at worst; hold ECO 141 endpoints and 201 buffers, 2,049 hold buffers in all; 70 min to GDS"
trona_dpd_signoff_20,2026-12-26,99cdb0f (make_signoff_8; database of trona_dpd_route_20),trona_dpd,signoff,73.2,0,-4.2,0,0,12330,1679.4,71.5,"SIGNOFF FAIL: 27 passed; hold -4.2 ps at FF on 16 tap bus inputs of u_phase0 (open), record open, electrical failed on its pending row with nothing under it; port skew 43.3 ps, 221.5 mW, IR 1.75%, coverage 98.0% and 99.2%, mutants 30 of 30 and 18 of 20 (survivors 92 and 103)"
dpd_phase_signoff_16,2026-12-26,99cdb0f (make_signoff_8; database of dpd_phase_route_10),dpd_phase,signoff,71.3,0,9.3,0,0,23200,3221.6,52.89,"SIGNOFF PASS: 29 checks, lock compared, record within its band"
trona_dpd_flat_16,2026-12-26,99cdb0f (make_signoff_8; databases of dpd_phase_route_10 and trona_dpd_route_20),trona_dpd,flat timing,71.3,0,-1.5,0,not judged,not measured,58236 die,71.5,"FLAT FAIL: unconstrained u_core_reset_pclk.meta/D in func and mbist, hold -1.5 ps at FF into u_phase0 and -0.7 ps at SS out of u_phase1, and the views read SS setup into u_phase1/tap_sample_cur[120] 1.8 ps better than flat timing"
make_signoff_8,2026-12-26,8985bfd (partition) and 99ac25a (top),both,make signoff,73.2,0,-4.2,0,0,not measured,58236 die,71.5,"partition SIGNOFF PASS, top SIGNOFF FAIL on hold by 4.2 ps; SCAN, RESET-X and MBIST (3,232 cycles) pass, top final checks fail on 2,049 hold buffers, FLAT FAIL; exit 2 after 162 min"
trona_dpd_route_21,2026-12-26,7053004 (final stage of trona_dpd_route_20 again),trona_dpd,6_final,71.3,0,2.0,0,0,not measured,not measured,71.5,"final DEF c591bb2b3767; the hold ECO in three passes on each new extraction: 141, 28 and 16 endpoints under 2 ps, 245 buffers, 2,093 hold buffers in all; the flow's final report kept 14 hold misses with the test pins free"
trona_dpd_signoff_21,2026-12-26,7053004 (database of trona_dpd_route_21),trona_dpd,signoff --only parasitics slack electrical,71.3,0,2.0,0,not judged,not measured,not measured,71.5,"slack and electrical clean: each failed only because its pending row had nothing under it; setup +71.3 ps at SS, hold +2.0 ps at FF"
trona_dpd_signoff_22,2026-12-26,af75ef7 with the bench of 88677ca (database of trona_dpd_route_21),trona_dpd,signoff --record,71.3,0,2.0,0,0,12374,1682.6,71.5,"SIGNOFF PASS: 29 checks, 17 figures written to runs/signoff.csv; port skew 42.6 ps, clock slew 28.2 ps, 221.6 mW, IR 1.75%, coverage 98.0% and 99.2%, mutants 30 of 30 and 19 of 20 (survivor 103); an earlier run on the same database failed levels, because that build folder lacked the partition's sign-off report, and loaded no partition power (22.3 mW), so its figures were not used"
trona_dpd_flat_17,2026-12-26,af75ef7 (databases of dpd_phase_route_10 and trona_dpd_route_21),trona_dpd,flat timing,71.3,0,2.4,0,not judged,not measured,58236 die,71.5,"FLAT FAIL on the view comparison alone: setup +71.3 ps at SS and hold +2.4 ps at FF in every mode, no unconstrained endpoint, but the views read SS setup into u_phase1/tap_sample_cur[120] 1.5 ps better than flat timing (tolerance 1 ps)"
trona_dpd_route_22,2026-12-26,af75ef7,trona_dpd,6_final,71.3,0,2.0,0,0,12374,1682.6,71.5,"the top from synthesis with the SDC that gives rst_n and presetn an arrival: 5_route.odb byte-identical to trona_dpd_route_20's and the final DEF the same as trona_dpd_route_21's (c591bb2b3767); hold ECO passes of 141, 28 and 16 endpoints as there"
dpd_phase_release_17,2026-12-26,2acf703 (database of dpd_phase_route_10),dpd_phase,signoff --release,71.3,0,9.3,0,0,23200,3221.6,52.89,"SIGNOFF PASS with the release bars: 29 checks, lock compared, record within its band; 528 s at 8 cores"
trona_dpd_release_23,2026-12-26,2acf703 (database of trona_dpd_route_22; 6_final.odb byte-identical to trona_dpd_route_21's),trona_dpd,signoff --release,71.3,0,2.0,0,0,12374,1682.6,71.5,"SIGNOFF PASS with the release bars: 30 checks, levels against dpd_phase_release_17, record within its band; mutants survivor 103 as before; 873 s at 8 cores"
trona_dpd_route_23,2026-12-26,uncommitted before 4173890 (35aaf84 with a repeater at each partition clk pin; from the tree stage on a copy of trona_dpd_route_22's build),trona_dpd,6_final,52.8,0,-18.2,0,0,not measured,1664.9,71.5,"lags -9.2 to +11.6 ps at SS and -11.0 to +3.7 ps at FF; at global route the FF lags stood within 17.5 ps of each other (47.0 ps in trona_dpd_route_22); the repair at global route stopped with 62 hold misses at FF (RSZ-0064), and the hold ECO fixed 90 and 3 endpoints; 1,827 hold buffers; final DEF not kept"
trona_dpd_signoff_24,2026-12-26,uncommitted before 4173890 (database of trona_dpd_route_23),trona_dpd,signoff,52.8,0,-18.2,0,0,not measured,1664.9,71.5,"SIGNOFF FAIL on slack and record: hold -14.2 ps at FF (in_data[81] into u_input_stage.input_samples[81]) on 46 endpoints and -18.2 ps at SS (test_si[3] into u_mbist.phase_fail_sampled[16]) on 12, all from input ports, which the hold ECO had passed because it chose the port budgets' reference register before reading the SPEF; every other check passed"
trona_dpd_flat_18,2026-12-26,uncommitted before 4173890 (databases of dpd_phase_route_10 and trona_dpd_route_23),trona_dpd,flat timing,48.5,0,-14.4,0,not judged,not measured,58236 die,71.5,"FLAT FAIL on the same input-port hold misses (-14.4 ps at SS, -14.0 ps at FF); boundary hold +4.7 ps at FF at worst"
trona_dpd_route_24,2026-12-26,4173890 (final stage of trona_dpd_route_23 again),trona_dpd,6_final,52.8,0,2.0,0,0,12199,1671.0,71.5,"final DEF 3faf28d8583d; the hold ECO, now reading the SPEF before the SDC, started from -57.2 ps at FF on 131 endpoints and fixed 156 and 3 endpoints under 2 ps with 220 buffers; 1,910 hold buffers in all; lags -10.1 to +11.4 ps at SS and -10.9 to +3.7 ps at FF; final checks pass; 22 min for the final stage at 8 threads"
trona_dpd_signoff_25,2026-12-26,4173890 (database of trona_dpd_route_24),trona_dpd,signoff,52.8,0,2.0,0,0,12199,1671.0,71.5,"SIGNOFF FAIL on record alone: setup 52.8 ps against the recorded 71.3 ps (band 17.4 ps) and 253,705 um of wire against 261,130 (band 5,220); port skew 35.1 ps, clock slew 25.2 ps, 221.7 mW, IR 1.75%"
trona_dpd_flat_19,2026-12-26,4173890 (databases of dpd_phase_route_10 and trona_dpd_route_24),trona_dpd,flat timing,49.7,0,2.0,0,not judged,not measured,58236 die,71.5,"FLAT PASS: setup +49.7 ps at SS and hold +2.0 ps at FF in every mode; boundary setup +57.0 ps and hold +4.7 ps at worst; the views read no judged check better than flat timing, the closest being SS setup into u_phase0/tap_sample_cur[17], 0.1 ps worse on the views"
trona_dpd_signoff_26,2026-12-26,4173890 (database of trona_dpd_route_24),trona_dpd,signoff --record,52.8,0,2.0,0,0,12199,1671.0,71.5,"SIGNOFF PASS: 29 checks, 17 figures written to runs/signoff.csv; port skew 35.1 ps, clock slew 25.2 ps, 221.7 mW, IR 1.75%, coverage 98.0% and 99.2%, mutants 30 of 30 and 19 of 20 (survivor 103); 1,010 s at 8 cores"
dpd_phase_release_18,2026-12-26,51ad2b8 (database of dpd_phase_route_10),dpd_phase,signoff --release,71.3,0,9.3,0,0,23200,3221.6,52.89,"SIGNOFF PASS with the release bars: 29 checks; 723 s at 6 cores"
trona_dpd_release_27,2026-12-26,51ad2b8 (database of trona_dpd_route_24),trona_dpd,signoff --release,52.8,0,2.0,0,0,12199,1671.0,71.5,"SIGNOFF PASS with the release bars: 30 checks, levels against dpd_phase_release_17, record within its band; 1,018 s at 8 cores"
dpd_phase_route_11,2026-12-26,e54b1b2 (make_signoff_9; make signoff from a clean clone),dpd_phase,6_final,71.3,0,9.3,0,0,23200,3221.6,52.89,"final DEF 1380ffea3f9b, the same file as dpd_phase_route_10; 28 min to the views at 8 threads"
trona_dpd_route_25,2026-12-26,e54b1b2 (make_signoff_9; make signoff from a clean clone),trona_dpd,6_final,52.8,0,2.0,0,0,12199,1671.0,71.5,"final DEF 3faf28d8583d, the same file as trona_dpd_route_24, and the same tree database; hold ECO 156, 3 and 0 endpoints under 2 ps, 1,910 hold buffers; lags -10.1 to +11.4 ps at SS and -10.9 to +3.7 ps at FF; 63 min to GDS at 8 threads"
dpd_phase_signoff_19,2026-12-26,e54b1b2 (make_signoff_9; database of dpd_phase_route_11),dpd_phase,signoff,71.3,0,9.3,0,0,23200,3221.6,52.89,"SIGNOFF PASS: 29 checks, lock compared, record within its band; IR 0.59%, 49.8 mW"
trona_dpd_signoff_28,2026-12-26,e54b1b2 (make_signoff_9; database of trona_dpd_route_25),trona_dpd,signoff,52.8,0,2.0,0,0,12199,1671.0,71.5,"SIGNOFF PASS: 30 checks, levels against dpd_phase_signoff_19, record within its band; port skew 35.1 ps, clock slew 25.2 ps, 221.7 mW, IR 1.75%, coverage 98.0% and 99.2%, mutants 30 of 30 and 19 of 20 (survivor 103); 1,119 s at 8 cores"
trona_dpd_flat_20,2026-12-26,e54b1b2 (make_signoff_9; databases of dpd_phase_route_11 and trona_dpd_route_25),trona_dpd,flat timing,49.7,0,2.0,0,not judged,not measured,58236 die,71.5,"FLAT PASS: setup +49.7 ps at SS and hold +2.0 ps at FF in every mode; boundary setup +57.0 ps and hold +4.7 ps at worst; 492 s"
make_signoff_9,2026-12-26,e54b1b2,both,make signoff,52.8,0,2.0,0,0,not measured,58236 die,71.5,"SIGNOFF PASS at both levels; final checks, SCAN, RESET-X, MBIST (3,232 cycles) and FLAT pass; exit 0 after 141 min; both final DEFs equal those of release 1.4's earlier runs"
dpd_phase_release_20,2026-12-26,d6466cb (make_signoff_9's build; stage inputs of e54b1b2),dpd_phase,signoff --release,71.3,0,9.3,0,0,23200,3221.6,52.89,"SIGNOFF PASS with the release bars: 29 checks, lock compared, record within its band; 1,144 s at 4 cores"
trona_dpd_release_29,2026-12-26,d6466cb (make_signoff_9's build; stage inputs of e54b1b2),trona_dpd,signoff --release,52.8,0,2.0,0,0,12199,1671.0,71.5,"SIGNOFF PASS with the release bars: 30 checks, levels against dpd_phase_signoff_19, record within its band; 1,131 s at 8 cores; make handoff on the same build gave HANDOFF PASS with 28 files"
