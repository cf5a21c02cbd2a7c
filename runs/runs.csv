stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
sdm_tile synth 1,,,,,,2650.7
sdm_tile place 1 (repaired),2.5,0.0,1.9,,,2962.5
sdm_tile synth 2,,,,,,2580.8
sdm_tile place 2 (repaired),18.4,0.0,0.1,,,2920.7
sdm_tile synth 3,,,,,,2682.7
sdm_tile place 3 (repaired),9.8,0.0,0.0,,,3000.0
sdm_tile ci place 1 (failed on supplies),,,,,,
sdm_tile ci place 2 (global placement),-45.0,-111.6,,,,3309.7
sdm_tile place 4 (repaired),0.4,0.0,-0.1,,,2998.6
sdm_tile cts 1 (stopped in hold repair),-9.1,-24.0,-33.1,,,
sdm_cluster synth 1,,,,,,2337.2
sdm_cluster place 1 (stopped in repair),-299.7,-644526.5,,,,3056.5
sdm_cluster synth 2,,,,,,2333.3
sdm_cluster place 2 (repaired),81.6,0.0,0.6,,,3147.3
sdm_tile place 5 (depth 14; repaired),3.4,0.0,0.0,,,3110.0
sdm_tile cts 2 (SRAMs on register tree; hold left on scan inputs),12.3,0.0,-25.7,,,3730.6
sdm_tile grt 1 (repaired),-12.8,-26.2,-21.2,0,,3792.8
sdm_tile route 1 (stopped after the first detailed iteration),,,,0,10191,
sdm_cluster place 3 (depth-14 tile views; grt overflow),113.0,0.0,0.7,124738,,3087.8
sdm_cluster place 4 (no rows beside the tiles),15.6,0.0,2.9,216922,,3058.2
sdm_cluster place 5 (18 um south strip),143.8,0.0,11.6,31085,,3056.5
sdm_cluster place 6 (density 0.40; not kept),130.5,0.0,1.0,44113,,3114.7
sdm_cluster cts 1 (stock tree; repair stopped),-543.6,-544680.3,-213.1,,,3481.7
sdm_cluster place 7 (tile 0 at the east end),144.8,0.0,0.8,13590,,3070.1
sdm_cluster place 8 (23.2 um strip; reserve 15% on M4 and M6),110.5,0.0,0.4,5,,3140.2
sdm_cluster cts 2 (own trunk, balanced top branch; trial SDC; 18 um strip),-350.9,-13551.4,-65.9,,,
sdm_cluster cts 3 (late leaves re-hung; clustering unbalance 1.0),99.5,0.0,-31.2,,,
sdm_tile route 2 (49 iterations; abutted banks),-4.0,-4.6,-1.7,0,6,
sdm_tile signoff 1 (final; routing, ir, hold, port buffers open),3.8,0.0,-6.4,,6,3777.0
sdm_cluster cts 4 (routed tile views; trunk delay; grt overflow 43),108.4,0.0,-44.7,43,,3774.0
sdm_tile route 3 (banks 0.288 um apart),0.0,0.0,,0,0,
sdm_tile signoff 2 (route 3; ir, slack, port buffers open),-5.3,-13.1,-4.2,,0,3777.9
sdm_cluster place 9 (routability-driven; trial route after placement),147.0,0.0,0.4,0,,3106.8
sdm_cluster grt 1 (routed tile route 4 views; no M4 and M6 reserve),61.6,0.0,-19.4,0,,
sdm_tile route 4 (route 3 rebuilt from an empty build; sign-off figures),-5.3,-13.1,-4.2,0,0,3777.9
sdm_cluster cts 5 (tile latency without the port's driving cell; four trunk delay stages),14.7,0.0,-36.3,,,
sdm_cluster grt 2 (on tree 5),83.0,0.0,-18.2,0,,
sdm_cluster route 1 (17 passes; GDS with tile route 5),,,,0,0,
sdm_tile route 5 (M5 straps up to the SRAM edges; sign-off figures),8.6,0.0,-12.9,0,0,3781.8
sdm_tile eco 1 (repair on the routed database; router markers left; stopped),,,,,569,
sdm_cluster signoff 1 (route 1; slack, electrical, ir, levels open),-10.1,-22.9,-21.1,,0,3969.1
sdm_tile eco 2 (route 5; clock rules lifted, neighbour nets rerouted; stage timing),13.1,0.0,0.9,,0,
sdm_cluster place 10 (scan chains by column; M7-M9 grid widened),96.7,0.0,0.5,0,,2992.1
sdm_tile grt 6 (try 3: hold margin 16 at global route; rounds),-2.7,-3.6,2.4,0,,
sdm_tile route 6 (7 passes; sign-off before repair),-5.3,-9.5,6.2,0,0,3953.6
sdm_tile eco 3 (run 7: own clock buffer; sign-off PASS),5.3,0.0,6.2,,0,3954.5
sdm_cluster grt 3 (route 2; hold margin 20 at global route; rounds),28.9,0.0,11.1,0,,4169.0
sdm_cluster route 2 (7 passes in 35.5 min; GDS with the repaired tile),,,,0,0,
sdm_cluster signoff 2 (route 2; slack, electrical, clocks open),45.2,0.0,-17.9,,0,4169.0
sdm_cluster place 11 (link stages under their tiles; no placement improver),97.4,0.0,13.9,0,,3038.9
sdm_cluster route 3 (placement 11 and tree 6; extracted; superseded before repair),36.4,0.0,-19.4,0,0,
sdm_cluster grt 4 (tree 7: trunk RC in the balance; no delay at the pin),33.2,0.0,3.8,0,,4169.5
sdm_cluster route 4 (tree 7; 10 passes; before repair; extracted),50.2,0.0,-8.7,0,0,
sdm_cluster eco 4 (route 4: slew repair, clock drivers and repeaters, hold to 15 ps, full reroute),52.7,0.0,-12.7,,0,
sdm_cluster signoff 3 (route 4 with repair; hold 2 ends and clock slew 5 pins open),48.6,0.0,-11.4,,0,4217.5
sdm_cluster eco 4 repair 2 (route 4: estimates on changed nets, clock repeaters, clock wires kept),47.2,0.0,3.9,,0,
sdm_cluster signoff 4 (route 4 with repair 2; 1 slew pin open),45.8,0.0,8.5,,0,4213.7
sdm_cluster eco 4 repair 3 (route 4: repeaters on long M1 to M3 wires; slew margin 25%),49.7,0.0,2.7,,0,
sdm_cluster signoff 5 (route 4 with repair 3; SIGNOFF PASS),45.9,0.0,4.4,,0,4231.4
sdm_cluster eco 4 repair 4 (route 4: clock repeaters BUFx12),47.9,0.0,0.5,,0,
sdm_cluster signoff 6 (route 4 with repair 4; SIGNOFF PASS),45.2,0.0,2.1,,0,4233.6
sdm_cluster grt 6 (tree 7; trunk nets at double spacing; stage report),32.8,0.0,-5.9,0,,
sdm_cluster route 6 (10 passes; before repair; repair stage extraction),31.5,0.0,-5.7,0,0,
sdm_cluster eco 6 repair 5 (route 6: trunk spacing undone by the full reroute; not kept),31.6,0.0,-4.6,,0,
sdm_cluster eco 6 trial (route 6: trunk nets routed again with their rule; scratch, not kept),28.6,0.0,-2.2,,0,
sdm_cluster eco 7 repair 7 (route 6 in the flow: trunk routed again to its rule, hold floor; not kept),29.8,0.0,4.4,,0,
sdm_cluster signoff 7 (route 6 with repair 7; clocks: port skew 55.8 ps at FF),29.5,0.0,5.9,,0,4243.6
sdm_cluster eco 8 repair 8 (route 6: repeaters at clock buffer inputs; not kept),38.4,0.0,-0.6,,0,
sdm_cluster signoff 8 (route 6 with repair 8; slack: hold -0.5 ps at FF on one scan input),49.9,0.0,-0.5,,0,4243.4
sdm_tile cts 3 (leaf balance; SRAM clocks on two buffers, trimmed; branch tile-clock-trial, not in the flow),-3.4,-24.3,3.0,,,3796.6
sdm_tile signoff 3a (tree 3 route; first repair stage: slew 3 pins at SS and hold -1.0 ps at FF; not kept),,,-1.0,,0,
sdm_tile signoff 3b (tree 3 route; fast-corner hold check on the stale extraction: hold -9.9 ps at FF; not kept),,,-9.9,,0,
sdm_tile eco 4 (tree 3 route; slew repair and fast-corner hold check; repair stage extraction),11.2,0.0,7.8,,0,
sdm_tile signoff 3 (tree 3 route with ECO 4),11.2,0.0,3.3,,0,3958.0
sdm_cluster cts 8 (tile of ECO 4 views),114.6,0.0,6.2,,,
sdm_cluster route 7 (before repair; repair stage extraction),38.1,0.0,-10.9,0,0,
sdm_cluster eco 9 repair 9 (route 7; offset cell BUFx4_ASAP7_75t_L; 899 fast-corner delay buffers),13.9,0.0,3.8,,0,
sdm_cluster signoff 9 (route 7 with repair 9),13.3,0.0,1.3,,0,4450.5
sdm_cluster eco 10 repair 10 (route 7; top branch root moved 54 um west; 230 fast-corner delay buffers; repair stage extraction),14.2,0.0,1.5,,0,
sdm_cluster signoff 10 (route 7 with repair 10),13.5,0.0,0.3,,0,4405.2
sdm_tile signoff 4 (rebuilt from an empty build folder; figures as sign-off 3),11.2,0.0,3.3,,0,3958.0
sdm_cluster cts 9 (derated views of the rebuilt tile),29.6,0.0,1.0,,,4039.1
sdm_cluster grt 9 (derated views; route 8; 20 ps hold margin; after its hold repair),-4.0,-4.0,-14.8,0,,4411.9
sdm_tile cts trial (SRAM clocks 35 ps early; scratch copy at 7 threads; not in the flow),-2.1,-3.8,7.8,,,
sdm_cluster grt 10 (derated views; route 9; 10 ps hold margin; after its hold repair),40.9,0.0,-3.9,0,,4110.1
sdm_cluster repair 11 (route 9; repair stage's own extraction after its reroute),-12.0,-28.9,-6.1,,0,
sdm_tile signoff trial (SRAM clocks 35 ps early; scratch checkout at 8 threads; not in the flow),1.2,0.0,3.2,,0,3959.5
sdm_cluster repair 12 (route 9 with repair 11; second repair; stage's estimates before routing; router left 316 markers; not used),10.0,0.0,2.6,,316,
sdm_tile signoff 5 (flow of 27eb5af from an empty build folder; scan_en timed in shift mode; SIGNOFF PASS),11.2,0.0,3.3,,0,3958.0
sdm_cluster cts 10 (flow of 27eb5af; scan_en keeps its hold check; 8340 hold buffers),29.6,0.0,1.0,,,4039.2
sdm_cluster grt 11 (route 10; 825 hold buffers; after its hold repair),40.9,0.0,-3.9,0,,4110.2
sdm_cluster route 10 (flow of 27eb5af; 9 passes in 55 min; before repair),,,,0,0,
sdm_cluster repair 13 (route 10; repair stage's own extraction after its full reroute),-5.5,,-6.8,,0,
sdm_cluster signoff 12 (route 10 with repair 13; scan_en timed in shift mode; slack open),-4.2,-16.1,-8.1,,0,4223.6
