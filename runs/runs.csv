run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
bank_synth_64,afa1e59^,texel_bank,synthesis,,,,,,34442,7146.8,TAG_ENTRIES 64; area includes the two data RAMs (3034.8)
bank_synth_48,afa1e59,texel_bank,synthesis,,,,,,30674,6635.1,TAG_ENTRIES 48; chosen as nearest the 26000-cell estimate
bank_place_64,afa1e59^,texel_bank,placement,2.4,0,,,,,,"die 182.5 x 92.3 um, SS, ideal clock"
bank_place_48,b90aa35,texel_bank,placement,1.3,0,,,,,,"die 175.2 x 88.6 um, utilisation 47.5%, SLVT 0.5%"
top_place_a,9754dec,texel_cache,placement,-24.9,-270,15.7,,,,,RTL before the reset masks; bank views from placement
top_place_b,67e68fe,texel_cache,placement,-226.4,-33000,14.6,,,28617,72875,reset net on the texel select and one strip select for both strips; see top_place_rtl_paths.rst
bank_a0_route,b90aa35,texel_bank,cts_before,-0.3,-0.5,9.5,,,34833,4353.7,earlier tree with hold margin 10 ps and chains stitched by location only; 3515 hold buffers
bank_a0_route,e1a1d1f,texel_bank,place,3.6,0.0,,,,30579,3955.1,SS setup with placement parasitics; SLVT 0.6%; utilisation 47.5%
bank_a0_route,e1a1d1f,texel_bank,cts,-0.8,-1.5,6.0,,,33632,4255.5,chains stitched again by leaf and hold margin 6 ps; 2456 hold buffers (4.2% of cell area); SLVT 1.3%; utilisation 49.6%
top_place_c,b90aa35,texel_cache,placement,-209.3,-21547,,,,28001,,"sign-off SDC; flow WNS -659.4 with the functional budget on scan_en; working copy of texel_cache_output.sv differed from the commit"
top_a0_route,b90aa35,texel_cache,place,2.3,0,,,,27867,4243,"SS placement parasitics, ideal clocks; bank views from the bank's cts.odb; scan_en bounded to its shift budget in the flow; SLVT 2.4%; utilisation 65.7%"
top_a0_route,b90aa35,texel_cache,cts,-31.5,-214,2.7,,,35640,4974,"6269 hold buffers (9.2% of cell area); clock skew 360 ps at SS; worst clock slew 124 ps; SLVT 5.6%; utilisation 66.4%"
bank_a0_route,e1a1d1f,texel_bank,global_route,-52.0,-165.6,-17.4,45,,33632,4255.5,route.tcl then reserved 25% of each layer; 45 gcells one track over at the fill pins (x 60 to 80 um); stage stopped by GRT-0116
bank_a0_route,e1a1d1f,texel_bank,global_route,-22.6,-10057.6,-1.7,0,,33691,,15% reserve; repaired and routed globally afresh; figures from global-route parasitics
bank_a0_route,e1a1d1f,texel_bank,detailed_route,,,,0,20083,33691,,stopped in the second pass (16916 at 40% of the die); no route.odb
top_a0_route,b90aa35,texel_cache,global_route,,,,,,35640,4974,"stopped after 40 minutes in the router's second round of extra iterations; overflow not reported"
top_a0_cts,working tree,texel_cache,synthesis,,,,,,17405,2697.0,bus ports kept whole
top_a0_cts,working tree,texel_cache,place,0.8,0.0,,,,29072,,"SS placement parasitics; fill pair buffers above their pins (168 added); SLVT 2.7%; utilisation 66%"
top_a0_cts,working tree,texel_cache,cts,-59.1,-1177.5,2.4,,,33755,5176.8,"gates and bank pins hung to the mean; 3506 hold buffers (4.9% of cell area); skew 121.2 ps SS and 91.6 ps FF; worst clock slew 187.5 ps at u_bank0/clk; SLVT 5.0%"
top_a0_cts,working tree,texel_cache,cts,-35.4,-146.1,4.3,,,33731,5175.1,"gates and free leaves hung to the mean, bank pins kept, gates held by enable slack; 3482 hold buffers (4.9%); skew 140.6 ps SS and 77.8 ps FF; worst clock slew 101.6 ps; SLVT 4.5%"
top_a0_cts,working tree,texel_cache,cts,-35.4,-146.1,4.3,,,33750,5177.3,"as before with the largest clock buffers split; worst clock slew 76.6 ps; SLVT 4.8%; utilisation 66%"
top_a0_cts,working tree,texel_cache,global_route,,,,357534,,33750,5177.3,"overflow with no extra iteration and M8 given to the router without tracks; the stage on the previous tree was stopped in its second round of extra iterations after 27 minutes"
bank_a0_route2,a42c318,texel_bank,place,-19.9,-3305.8,,,,30679,,"worst paths are scan_en to SE with the flow's functional budget on scan_en; utilisation 48%; SLVT 0.7%"
bank_a0_route2,a42c318,texel_bank,cts,3.5,0.0,5.2,,,,,utilisation 51%
bank_a0_route2,a42c318,texel_bank,global_route,-16.6,-520.6,2.8,0,,,,"after repair; 45/30/15% reserve on M2/M3/M4-M6"
bank_a0_route2,a42c318,texel_bank,detailed_route,,,,0,0,,,"converged in 8 passes (9943, 1342, 844, 16, 7, 3, 3, 0); 4760 s at 10 threads"
bank_a0_route2,fa8e8d6,texel_bank,signoff,-15.2,-127.2,-3.0,,0,36460,4489.3,"SIGNOFF FAIL: slack at SS and FF, 14 port buffers, 16 constant pending bits (then allowed); IR 0.35%; power 26.0 mW; utilisation 51.1%; hold buffers 8.3% of cell area"
top_a0_release,f8482d1,texel_cache,global_place,,,,,,,,"crashed in timing-driven placement (signal 11 in LibertyPort::driveResistance); the bank's Liberty had lost its bus pins to a second bus group"
top_a0_release,9f88c0d,texel_cache,place,2.9,0,,,,,,"bank views from the routed bank; utilisation 66%"
top_a0_release,9f88c0d,texel_cache,cts,-36.1,-184.2,3.0,,,,,"6367 hold buffers (8.9% of cell area); worst clock slew 84.6 ps; registers 429 to 580 ps at SS; bank registers 42 to 73 ps before the top's mean"
top_a0_release,dd46aee,texel_cache,global_route,-70.6,,-10.5,245060,,,,"no extra iterations; 20000 congested gcells, 16252 over the banks; not repaired"
top_a0_release,aadf47d,texel_cache,detailed_route,,,,,1130101,,,"first pass 79 min on 15 threads; stopped in the second pass, no route.odb"
bank_a0_route3,1c3e491,texel_bank,place,-17.0,,,,,,,"646 input and 622 output port buffers; SLVT 0.7%; utilisation 48%"
bank_a0_route3,1c3e491,texel_bank,cts,0.1,0.0,5.0,,,,,utilisation 51%
bank_a0_route3,1c3e491,texel_bank,global_route,-21.3,-865.9,5.9,0,,,,"after repair with a 10 ps hold margin; -131.1 before"
bank_a0_route3,1c3e491,texel_bank,detailed_route,,,,0,0,,,"converged in 7 passes (9733, 1289, 729, 17, 4, 4, 0); route stage 35 min at 10 threads"
bank_a0_route3,1c3e491,texel_bank,signoff,-11.7,-390.3,0.3,,0,,4537.5,"SIGNOFF OPEN, 24 pass; setup at SS and 68 pins of one scan-enable net over the slew limit open; IR 0.35%; power 26.1 mW"
top_a0_floorplan_D,10da69c^,texel_cache,place,2.3,0,,216334,,,,"strips 30/20 um; 172,211 after 15 extra iterations (31 min)"
top_a0_floorplan_B,10da69c^,texel_cache,place,-650.1,-246359,,106378,,,,"strips 54/36 um, both channels soft blockages; 54,118 after 12 extra iterations; L2 request path scattered to the south edge"
top_a0_floorplan_C,10da69c^,texel_cache,place,0.7,0,,228734,,,,"strips 54/36 um; 198,158 after 15 extra iterations"
top_a0_floorplan_G,10da69c^,texel_cache,place,-45.7,-6460,,252632,,,,"C with arbiter, result queue, request and L2 request registers anchored; 200,519 after 6"
top_a0_floorplan_H,10da69c^,texel_cache,place,-72.7,-850,,429633,,,,"G with the output queue and texel register anchored; fill register pulled into the channel"
top_a0_floorplan_I,10da69c,texel_cache,place,-102.0,-1865,,197694,,,,"H with fill register and FIFO selects anchored; 183,066 with the smaller upper-layer reserve"
top_a0_release2,10da69c,texel_cache,place,-108.4,-906.7,,,,,,"variant I anchors; 410 fill pair buffers added; SLVT 3.2%"
top_a0_release2,8366873,texel_cache,cts,-160.4,-33946.8,4.2,,,,,"3728 hold buffers (4.8% of cell area); worst paths at clock-gate enables"
top_a0_release2,8366873,texel_cache,global_route,-141.1,,-6.1,189738,,,,"no extra iteration, no repair"
top_a0_release2,8366873,texel_cache,detailed_route,-197.9,-75095.5,-40.2,,931168,,,"one pass, 33 min on 14 threads; extracted timing"
top_a0_release2,8366873,texel_cache,final,,,,,,38603,,"utilisation 48.8%; SLVT 7.7%; hold buffers 5.0%; 2,300,058 fillers; GDS streamed"
top_a0_icg_free,8b244a7^,texel_cache,cts,-286.4,-46372.9,0.1,,,,,"clock gates left out of the anchors; not kept"
make_signoff_a0,49d5b60,texel_bank,final,-11.6,,,,0,,,"one make signoff command, 10 threads; bank to GDS in 3123 s; sign-off OPEN with 24 passed"
make_signoff_a0,49d5b60,texel_cache,cts,-154.3,-37475.3,4.3,,,,,"3606 hold buffers; 1025 s"
make_signoff_a0,49d5b60,texel_cache,global_route,-157.1,,-20.0,189399,,,,"no extra iteration, no repair"
make_signoff_a0,49d5b60,texel_cache,detailed_route,-275.1,-92319.1,-48.0,,907988,,,"one pass on 10 threads; extracted timing; route stage 3030 s"
bank_a0_route4,d78e29d,texel_bank,place,1.1,0.0,,,,,,"scan_en on its shift budget; SLVT 0.5%"
bank_a0_route4,d78e29d,texel_bank,cts,-1.3,-13.3,6.0,,,,,"4600 hold buffers"
bank_a0_route4,d78e29d,texel_bank,global_route,-4.7,-13.8,7.0,,,,,"after repair; -56.4 before it"
bank_a0_route4,d78e29d,texel_bank,detailed_route,-4.7,-13.8,7.0,,0,,,"extracted; 7 passes, 98 min on 3 threads; sign-off -6.0 ps on 85 endpoints"
bank_a0_route4,34cf5fc,texel_bank,eco,14.1,0.0,1.7,,0,37584,,"1754 cells swapped to SLVT; SIGNOFF PASS with 27 checks; SLVT 6.1%, hold buffers 8.0%, utilisation 51.6%"
top_a0_crossbar,8391bcc,texel_cache,place,-43.2,-57.3,,62995,,38707,,"crossbar stages held in their regions; overflow from a probe global route with no extra iteration, 539 after ten"
top_a0_crossbar,d0b324e,texel_cache,cts,-230.9,-52378.8,3.6,,,,,"on the release run's routed bank views; 97 delay and 2957 hold buffers (3.4%)"
top_a0_crossbar,d476db1,texel_cache,global_route,-468.7,,-98.5,893,,,,"ten iterations, non-default rule off 118 clock nets; before repair; run stopped in the repair"
make_signoff_a0,49d5b60,texel_cache,final,-275.1,,-31.6,,907988,38449,,"sign-off OPEN with 20 passed; flat timing FAIL (func SS -275.1/-41.4, func FF hold -53.6); SLVT 6.8%, hold buffers 4.9%; whole run 5 h 10 min, 10 of 11 steps passed"
bank_b0_eco,c773416,texel_bank,eco,13.8,0.0,2.9,,0,37768,,"B0 limits, hold uncertainty 10 ps and data slew 150 ps; 184 cells added (0.49%), 15 resized, largest move 0.270 um; worst slew 137.5 ps; SIGNOFF PASS with 27 checks; SLVT 6.1%, hold buffers 8.0%"
top_a0_west,eca658e,texel_cache,place,-4.2,-4.2,,,,,,"request register and acceptance logic in the west column; development build on the views of the bank of commit 49d5b60"
top_a0_west,2924ca5,texel_cache,cts,-76.3,-8944.6,4.5,,,,,"strip select gates at their stages; development build"
top_a0_west,94406e7,texel_cache,cts,-85.5,-1267.2,-0.6,,,,,"clock gates over 100 um split; development build; 3289 hold buffers (3.8%)"
top_a0_west,298ce26,texel_cache,cts,-60.3,-1319.0,-0.6,,,,,"early launch of core_rst_n; development build"
make_signoff_a0b,2924ca5,texel_cache,detailed_route,,,,9235,37654,,,"first detailed pass after a global route overflowing 9235; stopped in the second pass"
make_signoff_a0b,b533f89,texel_bank,final,14.1,0.0,1.7,,0,37584,,"SIGNOFF PASS with 26 checks (lock not applicable in a clone)"
make_signoff_a0b,b533f89,texel_bank_b0,final,13.8,0.0,2.9,,0,37768,,"SIGNOFF PASS with 27 checks; 184 cells added, largest move 0.270 um"
make_signoff_a0b,b533f89,texel_cache,final,-510.2,-168043.3,-46.6,9264,14199,45206,,"SIGNOFF FAIL, 16 passed; equiv/rtl/gatesim/power fail from the early launch of rd_line[18] and [20], crossings from a chain end; SLVT 20.0%"
top_a0_channels_v1,b751478^,texel_cache,place,-50.8,-6747,,769,,,,"select wires held to the south strip; overflow from a probe global route with ten extra iterations (592 congested gcells); -418.1 ps on the global route"
top_a0_channels_v2,b751478,texel_cache,place,-50.8,-6743,,545,,,,"and the fill pair buffers staggered over 16 rows; probe global route 441 congested gcells (264 central channel, 173 over the banks); -548.4 ps on the global route"
top_a0_channels_lane,b751478^,texel_cache,place,-62.2,-9602,,671,,,,"select lane in the south strip's bottom 6 um, crossbar stage raised; not kept"
top_a0_channels_reserve,b751478,texel_cache,place,,,,3755,,,,"M2 and M3 global-route reserves 0.50 and 0.40 on the v2 placement; -694.5 ps; not kept"
top_a0_channels_tree1,f5ed205,texel_cache,cts,-179.9,-16515.2,-2.3,,,,,"first tree on the v2 placement (old bank views); core_rst_n into the fill gates; clock slew 160.8 ps; not kept"
top_a0_channels,c8dbc04,texel_cache,place,-26.3,-991.8,,504,,,,"on the corrected bank views; probe global route 383 congested gcells (216 central channel, 159 over the banks); -387.7 ps on the global route"
top_a0_channels_scaled1,9c67656,texel_cache,cts,-627.9,-1041126.0,-9.1,,,,,"wire estimates scaled to the extraction; port-skew pass hung core_rst_n and invalidate_armed on far taps (289 and 295 ps clock slew); not kept"
top_a0_channels,26cd469,texel_cache,cts,-513.4,-905657.2,2.0,,,,,"scaled wire estimates; worst paths north_select into the output queue and core_rst_n into the fill gates; 3384 hold buffers; 18 of 1544 port registers over 40 ps"
top_a0_channels,a63b807,texel_cache,global_route,-535.5,-282131.5,-10.8,,,,,"447 congested gcells (206 central channel, 218 over the banks, 23 north strip); -512.4 ps on the scaled placement estimate before it; non-default rule off 142 clock nets"
top_a0_channels,a63b807,texel_cache,detailed_route,-502.3,-344880.2,-7.5,,1249,,72374,"passes 0 to 4: 25,343, 7,620, 5,505, 1,806, 1,249 markers; 987 of them in the north strip's bottom 10 um at x 160 to 240 um; 782 slew pins; route stage 5,406 s on 12 threads"
top_a0_channels,a63b807,texel_cache,eco,-482.6,-186588.2,-30.8,,,,,"Vt-swap ECO: 5,588 cells to SLVT in one round (20% bound reached); hold read with both corners' extraction"
dev_a0_resets,ef44fcb,texel_bank,route,-6.0,-194.4,1.7,,0,37584,,"rebuilt from an empty folder on 8 threads; extracted figures as the ECO reads them"
dev_a0_resets,ef44fcb,texel_bank,eco,14.1,0.0,7.0,,0,37584,,"1754 cells to SLVT, then 8 of them back and 87 LVT cells to RVT on the 20 hold paths within 7 ps; SIGNOFF PASS with 28 checks, 26.18 mW, IR 0.35%, utilisation 51.6%"
top_a0_fill_reset,17ca4cd,texel_cache,place,-14.6,-17.7,,,,37295,,"crossbar strip stages held by bit, fill_rst_n; on timing views of the bank after its tree"
top_a0_fill_reset,17ca4cd,texel_cache,cts,-798.7,-726932.4,2.6,,,,,"13 of the 20 worst paths from core_rst_n into gate enables and reset flops; banks delayed 3 to 8 buffers; 2891 hold buffers (2.9%)"
dev_a0_resets,99a9a77,texel_cache,place,0.4,0.0,,,,37117,,"reset regions (R17) and crossbar by bit; channel cuts pass but the north strip at 69.5%"
dev_a0_resets,99a9a77,texel_cache,cts,-407.6,-624103.1,-0.6,,,,,"-153.8 ps and TNS -62.4 ns before hold repair; 4661 hold buffers (4.5%); worst paths u_bank0 texels into the queue; banks +7.9 to +25.7 ps from the mean at SS; clock slew 70.2 ps"
dev_a0_resets,99a9a77,texel_cache,global_route,-370.1,-72721.0,-45.6,,,,,"384 congested gcells (central channel 150, over banks 219, north strip 15); -324.5 ps on the scaled estimate after repair; non-default rule off 136 clock nets"
dev_a0_resets,ef44fcb,texel_bank_b0,final,13.5,0.0,3.5,,0,37941,,"B0 hold repair with 7 ps of margin over the 10 ps uncertainty: 357 cells added (0.95%), largest move 0.270 um, 0 router markers after an incremental route of 7,083 s on 3 threads; SIGNOFF PASS with 28 checks; SLVT 6.1%, hold buffers 8.3%, scan shift pass"
dev_a0_resets,99a9a77,texel_cache,detailed_route,,,,,,,,"first detailed pass left 21,531 markers after 55 minutes on 10 threads (25,343 on commit a63b807); stopped in the second pass, no routed database"
top_a0_queue,3ddbd6e,texel_cache,place,-44.6,-6645.6,,,,34874,,"output queue held by bit in pin order; worst tex_ready into the texel register; on the same synthesis, floorplan and bank as dev_a0_resets"
top_a0_queue,3ddbd6e,texel_cache,cts,-464.8,-613093.2,-8.2,,,,,"-379.9 ps before hold repair (-153.8 on 99a9a77); u_bank0 texels into the queue -325.0 ps (-407.6); worst now u_request credits and req_valid into the FIFO's allocation, west to east; 2848 hold buffers (3.0%, against 4661)"
top_a0_routed,d41e691,texel_cache,global_route,-290.0,-100194.2,-53.9,323,,,,"323 congested gcells (central channel 110, over banks 194, north strip 19); -363.4 ps on the scaled estimate after repair; tree of commit 3ddbd6e"
top_a0_routed,d41e691,texel_cache,detailed_route,-358.7,-102314.7,-85.5,,714,,,"five passes leaving 16355, 4803, 3045, 962 and 714 markers; 10379 s on 10 threads; figures on the route stage's extraction"
top_a0_routed,d41e691,texel_cache,eco,-317.5,-52947.0,-85.3,,,51322,,"Vt ECO: 5369 cells to SLVT, 20.0% SLVT; 27758 repair buffers, 2896 hold buffers (2.7% of cell area); utilisation 50.5%"
top_a0_routed,d41e691,texel_cache,flat_timing,-324.6,,-93.5,,,,,"func SS; the bank's own paths in all four placements +14.1 ps setup and +18.4 ps hold at SS, +5.0 ps hold at FF; bank inputs and outputs -49.5 to -131.3 ps from the top's wires; shift hold: banks +7.5 ps, top -26.3 ps"
top_a0_r18,4f30de1,texel_cache,synthesis,,,,,,22395,3463.9,"R18 register stages; the freeze commit 78caa2b gives 22420 cells with the same registers"
top_a0_r18,4f30de1,texel_cache,place,5.0,0.0,,,,39881,,"unscaled estimate; SLVT 1.3%; 7578 flops in 18 chains"
top_a0_r18,4f30de1,texel_cache,cts,-338.1,-31388.9,2.7,,,,,"603 failing endpoints (3285 on commit 3ddbd6e); 3754 hold buffers (3.4%); clock slew 126.3 ps at the sideband RAM's read clock; worst the fill register into the west banks"
top_a0_r18,4f30de1,texel_cache,global_route,-129.5,-2156.1,-47.0,1395,,,,"1395 congested gcells (central channel 725, over banks 652, north strip 18); -310.2 ps on the scaled estimate after repair; stopped before detailed routing"
top_a0_routed,d41e691,texel_cache,signoff,-171.4,-60020.0,-72.9,,,51322,,"signoff on every group but drc and the RTL groups: slack, electrical (805 pins over, 0.98 ns at the fill pins), clocks (port skew 178.2 ps), lvs (17 shorts) open; equiv, rtl, gatesim, crossings, power (170 mW) and ir (1.76% VDD, 1.74% VSS) pass; routing, levels and goals unfinished at landing"
top_a0_routed,aa5615b,texel_cache,routed_eco,-256.0,-141979.4,4.0,,,53449,,"TOP_ECO=routed on a copy of the routed top of commit d41e691: 807 slew violations to 9, hold -85.5 to +4.0 ps, 2128 instances added (4.15%), 105 cells moved up to 7.565 um; incremental route unfinished at landing"
top_a0_wires,4f30de1,texel_cache,placement_route,-159.1,-1729.7,,1434,,,,"global route of the R18 placement before the tree, ideal clocks; overflow 1664 (the route stage after the tree found 1395 congested gcells)"
top_a0_wires,28d80da,texel_cache,place,6.4,0.0,,,,39398,,"west banks' pending wires along the south strip, output queue gates at tex_ready, scan ports at the chain ends; SLVT 1.1%; north strip cut 69.6%"
top_a0_wires,28d80da,texel_cache,placement_route,-124.1,-4915.6,,167,,,,"overflow 255; central channel 61, over banks 93, north strip 13"
top_a0_wires,28d80da,texel_cache,cts,-266.0,-19875.3,2.0,,,,,"126 failing endpoints (603 on commit 4f30de1), worst scan joins through SI; 3785 hold buffers (3.4%); skew 180.1 ps at SS; clock slew 102.9 ps at the output queue entries"
top_a0_wires,f2eee4d,texel_cache,place,24.2,0.0,,,,39456,,"fill register at its west bank pins and its ports above it; all channel cuts pass (north strip 59.5%)"
top_a0_wires,f2eee4d,texel_cache,placement_route,-14.3,-66.8,,123,,,,"overflow 130; central channel 56, over banks 67"
top_a0_wires,f2eee4d,texel_cache,cts,-359.3,-23003.9,-1.4,,,,,"8521 hold buffers (7.5%), most on the fill ports' short wires to the register under them; skew 280.7 ps at SS; clock slew 81.7 ps"
top_a0_wires,a609fad,texel_cache,place,21.2,0.0,,,,39144,,"east banks' lookups along the south strip; channel cuts pass (central 10.5/19.6/28.8%, north strip 59.2%)"
top_a0_wires,a609fad,texel_cache,placement_route,-10.0,-65.4,,13,,,,"overflow 13, all over the banks' corners at the north strip; the same with make top-placement-route of commit e462723"
top_a0_wires,b226b58,texel_cache,global_route,-126.3,-8109.1,-34.7,81,,,,"tree of commit f2eee4d; 81 congested gcells (central channel 17, over banks 64), overflow 96 against 1670 on commit 4f30de1; worst l2req_ready into the landing buffers; stopped in the first detailed pass"
top_a0_wires,a609fad,texel_cache,cts,-291.9,-11568.1,0.6,,,,,"874 failing endpoints, most from input ports (req_valid -182.1, fill_valid -177.4, l2req_ready -145.3, req_line_valid -135.0, fill_data -100.0 after hold repair) and scan joins (-291.9); 8239 hold buffers (7.3%); skew 186.5 ps at SS"
top_a0_wires,11e90af,texel_cache,cts,-199.1,-19862.6,2.3,,,,,"gate with a port enable copied for each 48 registers (fill 11, output queue 12 each, request 7); 466 failing endpoints, worst scan joins (-199.1), core_rst_n into the south strip register's gate (-172.6), select_write into u_bank3 lk_used (-147.5), fill_valid into the fill gate (-135.9); 5673 hold buffers (5.1%); skew 189.9 ps"
top_a0_wires,45850e8,texel_cache,global_route,-80.2,-1501.0,-18.8,46,,,,"tree of commit 11e90af; 46 congested gcells, all over the banks (overflow 54); 61 failing endpoints, worst fill_valid into the fill register's gate; after the setup and hold repair on the global route's parasitics setup -80.2 ps, hold +4.8 ps, TNS -1.6 ns; stopped at the start of detailed routing"
top_a0_wires,a82c8b7,texel_cache,cts,-230.2,-35981.2,2.3,,,,,"early port registers behind 74 delay buffers (301 clock pins): 22 of 1559 port registers over 40 ps from their mean, against 322 on commit 11e90af; 6888 hold buffers (6.1%); skew 169.8 ps"
top_a0_wires,a82c8b7,texel_cache,global_route,-89.2,-3584.8,-18.1,44,,,,"44 congested gcells, all over the banks; before the repair on the global route's parasitics"
top_a0_r18_routed,130ffdd,texel_cache,route,-93.7,-4389.6,-4.4,46,35,,,"detailed route from the global route of commit 45850e8 (tree of commit 11e90af), passes 0 to 40, 15837 markers after pass 0; the 35 left are M6 shorts at the banks' edge strips; 9348 s on 10 threads"
top_a0_r18_routed,ac0c38c,texel_cache,eco,-93.7,-3946.3,-4.4,,,60834,,"Vt ECO: 690 cells to SLVT (6.5%); figures from the finish stage's extraction"
top_a0_r18_routed,ac0c38c,texel_cache,signoff,-57.2,-1196.0,-4.4,,35,60834,9110.9,"sign-off without drc and RTL groups: setup -57.2 ps at SS (fill_valid into the fill gate), hold -4.4 ps SS / -2.2 ps FF, 626 slew pins (fill_data 0.638 ns), 1 LVS short, port skew 108.6 ps, clock slew 85.4 ps at TT; crossings entry u_bank*.pending unmatched"
top_a0_r18_routed,ac0c38c,texel_cache,routed_eco,-104.4,-6213.1,4.1,,,,,"routed ECO on the same route: slew 626 to 0, hold to +4.1 ps, setup repair -93.7 to -104.4 ps, 640 cells added (1.05%), largest move 5.9 um; whole global route after the repairs made the detailed router reroute every net (16237 markers after pass 0); killed by the out-of-memory killer at 27.8 GB"
top_a0_r18_routed,83421ba,texel_cache,cts,-223.2,-13065.8,0.2,,,,,"fill_valid pin at the middle of the fill register (moved from 262.4 to 88.7 um)"
top_a0_r18_routed,a2af60f,texel_cache,global_route,-53.9,-1410.7,-12.9,91,,,,"tree of commit 83421ba, banks' edge strips obstructed; 67 congested gcells and -97.4 ps before the repair on the global route's parasitics, 91 and -53.9 ps after it and a second global route; worst the landing buffers' gate enables; first attempt with the flow of 83421ba stopped with GRT-0228 (61 gcells, -93.6 ps)"
top_a0_r18_routed,ac0c38c,texel_cache,flat_timing,-28.3,,-55.4,,,,,"func SS: top own setup -28.3 ps and hold -14.9 ps; bank own +16.1 ps setup and +18.4 ps hold in all four placements (+5.0 ps hold at FF); bank outputs hold down to -55.4 ps (u_bank1) at SS and -37.7 ps at FF; shift hold -16.3 ps at FF"
top_a0_rebuild,65171e0,texel_bank,signoff,14.1,,7.0,,,,,"bank rebuilt from an empty build folder (8 threads); SIGNOFF PASS texel_bank with 28 checks, 26.18 mW; the figures of the development build of commit ef44fcb"
top_a0_rebuild,65171e0,texel_cache,cts,-223.2,-13065.4,0.2,,,,,"8 threads; 6842 hold buffers (6.0%); 22 of 1558 port registers over 40 ps from their mean; same figures as the 4-thread tree of commit 83421ba"
top_a0_rebuild,65171e0,texel_cache,global_route,-67.0,-1890.8,-104.2,61,,,,"8 threads, 5142 s; first global route 65 congested gcells, -87.6 ps setup, -34.7 ps hold; repair took hold to -0.2 ps, and the second global route read -104.2 ps in the stage session; the saved database read in a fresh session gives -60.7 ps setup (l2req_ready into the landing gates, clocked 156.5 ps before the ports mean) and -1.1 ps hold; not detail-routed"
top_a0_views,a6972ce,texel_bank,signoff,14.1,,7.0,,,,,"bank rebuilt from an empty build folder (8 threads); SIGNOFF PASS texel_bank with 28 checks, 26.18 mW"
top_a0_views,a6972ce,texel_bank_b0,signoff,13.5,,3.5,,,,,"bank B0 on that bank (4 threads); SIGNOFF PASS texel_bank_b0 with 28 checks; size, ECO and scan shift checks pass"
top_a0_views,a6972ce,texel_cache,cts,-223.2,-13065.1,0.2,,,,,"delay chains ahead of clock gates in the port register delay step (working tree, not kept): 0 chains placed, tree identical to commit 65171e0"
top_a0_views,62e9962,texel_cache,cts,-270.1,-14953.5,2.7,,,,,"early and late bank views, and a gate skew step ahead of the stage's repair (working tree, not kept): 71 gates delayed through 360 buffers; worst fill_valid into the fill gate copy clone_1_u_fill.u_data_gate.u_icg_part10"
top_a0_views,947547d,texel_cache,cts,-270.1,-35165.5,1.5,,,,,"early and late bank views alone; 9042 hold buffers (7.3%), 1132 in the central channel; worst fill_valid into clone_1_u_fill.u_data_gate.u_icg_part10 (clock 236 ps before the ports' mean)"
top_a0_views,43d06a5,texel_cache,cts,-319.8,-20239.8,2.9,,,,,"views and the gate skew step after the repair: 63 gates delayed through 166 buffers; 9080 hold buffers"
top_a0_views,947547d,texel_cache,global_route,-165.7,-3768.5,-48.2,88,,,,"first global route: central channel 60, over banks 27, north strip 1; before the repair on its parasitics"
top_a0_views,43d06a5,texel_cache,global_route,-223.8,-8375.3,-52.9,104,,,,"central channel 58, over banks 45, north strip 1; repair on its parasitics skipped (over 100 gcells); step reverted by commit 6e84509"
top_a0_views,947547d,texel_cache,flat_timing,-251.6,,-44.5,,,,,"on the tree with placement parasitics and the flow's wire settings (top SPEF written by hand); func SS bank outputs hold u_bank1 -44.5 ps where the flow reads +19.1 ps on the same path: flat drops the top's share of every net across the bank boundary (3905 partially unannotated drivers); shift passes"
top_a0_views,947547d,texel_cache,global_route,-129.3,-1424.8,-95.6,108,,,,"after the repair on the first global route's parasitics (56 buffers, 87 hold buffers) and a second global route: central channel 58, over banks 49, north strip 1; hold read in the stage's own session; 4868 s on 8 threads"
top_a0_views,947547d,texel_cache,global_route_reread,-90.6,-746.3,-86.9,,,,,"saved global route read again in a fresh session and routed globally again (8 threads): worst setup the cloned fill gate copy clone_1_u_fill.u_data_gate.u_icg_part10, then fill_data into u_bank1/u_bank3 (-62.0 ps); worst hold scan joins into north_select (SI)"
top_a0_stitch,c6633c4,texel_cache,cts,-248.5,-19861.6,3.5,,,,72016,"clock gates held FIRM during clock_tree_synthesis, no clone; 8232 hold buffers (6.7%); same placement as top_a0_views; 2183 s on 8 threads"
top_a0_stitch,c6633c4,texel_cache,global_route,-161.7,-1895.9,-21.5,58,,,,"first global route: central channel 31, over banks 26, north strip 1"
top_a0_stitch,c6633c4,texel_cache,global_route,-118.7,-1600.6,-17.9,64,,,,"after the repair on its parasitics and a second route: central channel 29, over banks 34, north strip 1; stage 2241 s on 8 threads"
top_a0_stitch,c6633c4,texel_cache,global_route_reread,-140.5,-3994.4,-1.9,,,,,"saved database read again in a fresh session (3 threads); worst the fill gate copy u_fill.u_data_gate.u_icg_part10 ENA from fill_valid, then the landing gates from l2req_ready"
top_a0_stitch,9487598,texel_cache,cts,-195.4,-27501.1,3.3,,,,,"scan stitch by nearest neighbour over leaves and branches (links over 200 um 35 to 5); built from global placement on 5 threads, 1732 s"
top_a0_stitch,9487598,texel_cache,global_route,-132.4,-2380.9,-35.6,33,,,,"first global route: central channel 7, over banks 25, north strip 1"
top_a0_stitch,9487598,texel_cache,global_route,-129.7,-1767.9,-16.8,55,,,,"after the repair and a second route: central channel 19, over banks 35, north strip 1; stage 2579 s on 5 threads"
top_a0_stitch,9487598,texel_cache,global_route_reread,-128.5,-1936.4,-17.4,,,,,"saved database read again (3 threads); hold misses u_request.fifo_credits[0..2]"
top_a0_stitch,gate subtree step (not kept),texel_cache,cts,-243.5,-43232.9,2.8,,,,,"port-enable gates' subtrees rebuilt as one level on the stitch placement: the gates left the worst list but the balance step stalled (worst offset 109.4 ps, FF skew 204.4 ps); not routed"
top_a0_stitch,c6633c4,texel_cache,route,-138.7,-5301.2,-16.2,,41,,73256,"40 passes, 5273 s on 9 threads; 29 shorts and 12 spacing markers; route stage extraction"
top_a0_stitch,c6633c4,texel_cache,flat_timing,-102.4,,-34.2,,,,,"routed netlist and route stage SPEF before the ECO, joined SPEF: 0 partially unannotated drivers; shift SS and FF pass; bank own paths pass in all four placements; misses top own (fill gate enable -102.4 SS, fill_bank[0] hold -34.2 FF) and u_bank1/u_bank3 in (-82.6)"
top_a0_stitch,c6633c4,texel_cache,routed_eco,-143.5,-7729.1,-16.2,,,,,"TOP_ECO=routed on the route of commit c6633c4: slew 757 to 10, hold -16.2 ps left on 1 endpoint, setup repair -138.7 to -143.5 ps; 685 cells added (1.01%), 199 moved, largest 4.1 um; incremental detailed route at 23,614 markers in 80% of its first pass (29 GB), stopped for landing"
top_a0_stitch,c6633c4,texel_cache,eco,-138.7,-3920.0,-16.2,,,67615,,"Vt ECO in a separate build folder: 2,634 cells to SLVT (10.6%); figures from the finish stage's extraction (the ECO's own report read -2000.7 ps, not traced)"
top_a0_stitch,c6633c4,texel_cache,signoff,-108.4,-1289.0,-26.1,,41,67615,,"sign-off without drc and the RTL groups: setup -108.4 ps at SS (fill_valid into u_fill.u_data_gate.u_icg_part10), output -18.2 ps (scan_out[59]); hold -0.45 ps SS, -26.1 ps FF (fill_line_id[6] into fill_bank[0]); 757 slew pins (0.90 ns); 1 LVS short; port skew 91.9 ps; IR 1.77%/1.74%; routing, levels, goals no verdict (machine restart); size check 52.0% utilisation, SLVT 10.6%, hold buffers 7.8%; scan shift pass"
top_a0_parts,cd34937,texel_bank,signoff,14.1,,7.0,,,,,"bank from an empty build folder (make bank-final 2418 s on 8 threads); SIGNOFF PASS texel_bank with 28 checks, 26.18 mW"
top_a0_parts,cd34937,texel_bank_b0,signoff,13.5,,3.5,,0,37941,,"B0 on that bank (3 threads, 49 minutes): 357 instances added (0.95%), largest move 0.270 um; SIGNOFF PASS texel_bank_b0 with 28 checks; size, ECO and scan shift checks pass"
top_a0_parts,cd34937,texel_cache,cts,-195.4,-27501.1,3.3,,,,71985,"10 threads, 1692 s; the same figures as the stitch build on 5 threads; 8248 hold buffers (6.7%)"
top_a0_parts,cd34937,texel_cache,global_route,-132.4,-2380.9,-35.6,33,,,,"first global route; the same as the stitch build"
top_a0_parts,cd34937,texel_cache,global_route,-129.7,-1767.9,-16.8,55,,,,"after the repair and a second route (central channel 19, over banks 35, north strip 1), overflow 74; 2543 s on 10 threads; its detailed route was stopped 14 minutes in, for the box halving"
top_a0_parts,36b3a78,texel_cache,cts,-228.5,-26495.4,0.9,,,,72101,"clock gates split by halving their registers' box (fill gate in 14 parts, largest 24 um across); 9701 hold buffers (7.8%); registers' mean 931.8 ps at SS against 844.6 ps; 2085 s on 4 threads"
top_a0_parts,36b3a78,texel_cache,global_route,-119.7,-3563.5,-52.2,61,,,,"first global route: central channel 11, over banks 49, north strip 1"
top_a0_parts,36b3a78,texel_cache,global_route,-104.4,-1298.3,-17.3,55,,,,"after the repair and a second route: central channel 9, over banks 45, north strip 1, overflow 71; 3098 s on 4 threads"
top_a0_parts,parts of 20 (not kept),texel_cache,cts,-259.4,-39572.5,3.7,,,,,"port-enable gates cut into parts of at most 20 registers (271 parts from 31 gates); 5944 hold buffers (4.9%); registers' mean 923.3 ps, skew 173.2 ps at SS"
top_a0_parts,parts of 20 (not kept),texel_cache,global_route,-185.8,-15410.5,-38.9,38,,,,"first global route: central channel 15, over banks 23; worst scan_out[47]"
top_a0_parts,8036027,texel_cache,route,-107.0,-5697.3,-12.8,55,38,,,"40 passes, 5728 s on 10 threads (peak about 24 GB): 19218 markers after pass 0, 4764 after pass 1, 38 after the last (32 shorts, 6 spacing), 33 at u_bank1's east edge; route stage extraction"
top_a0_parts,8036027,texel_cache,eco,-103.3,-1652.6,-12.8,,,68435,,"Vt ECO: 2338 cells to SLVT (9.4%); figures from the finish stage's extraction (the ECO's own report read -1705.6 ps, not traced)"
top_a0_parts,8036027,texel_cache,flat_timing,-91.0,,-12.8,,,,,"joined SPEF, 0 partly annotated drivers; shift SS and FF pass; bank own paths pass in all four placements; misses: top own func SS setup -91.0 (landing gates) and hold -12.8, u_bank3 in -62.5, u_bank1 in -17.3, func FF hold u_bank1/texel[406] into north_staged[406] -3.1 (top own FF hold -0.8 against -34.2 on commit c6633c4)"
top_a0_parts,8036027,texel_cache,signoff,-117.8,-2767.0,-12.8,,38,68435,,"sign-off without drc, rtl, bench, coverage, mutants: setup -117.8 ps at SS (l2req_ready into a landing gate, 152 endpoints); hold -12.8 ps at SS (1 scan link), FF met; 779 slew pins (0.663 ns); 1 LVS short; port skew 92.4 ps SS; IR 1.76%/1.74% at 177 mW; gatesim, equiv, crossings pass; size check 52.0%, SLVT 9.4%, hold buffers 8.8%; scan shift pass"
top_a0_crossing,e319345,texel_cache,bench,,,,,,,,"ring crossing repair: bench 16 of 16 (ctrl_window and ctrl_reset lost 18/42, 18/42, 12/40, 19/40, 6/40 and 16/40 tries on the RTL freeze of commit 78caa2b); coverage 100% lines and branches; mutants 28 of 30 and 17 of 20; reset check and Murphi models pass"
top_a0_crossing,e319345,texel_bank,signoff,14.1,,7.0,,,,,"bank from an empty build folder (8 threads beside other jobs); SIGNOFF PASS texel_bank with 28 checks, 26.18 mW"
top_a0_crossing,e319345,texel_bank_b0,signoff,13.5,,3.5,,,37941,,"B0 on that bank (3 threads, 51 minutes): 0.95% added, largest move 0.270 um; SIGNOFF PASS texel_bank_b0 with 28 checks; size, ECO and scan checks pass"
top_a0_crossing,e319345,texel_cache,place,22.1,0.0,,,,,69245,"10 threads; 22424 cells after synthesis; 49% utilisation"
top_a0_crossing,e319345,texel_cache,cts,-301.0,-48316.8,2.9,,,,71434,"2439 s on 10 threads; worst u_output.g_align[0].u_gate.u_icg_part1 from fill_busy; 8993 hold buffers (7.8%); port registers' mean 939.7 ps; 23 balance groups"
top_a0_crossing,e319345,texel_cache,global_route,-141.4,-1465.6,-35.6,67,,,,"first global route: central channel 1, over banks 66"
top_a0_crossing,e319345,texel_cache,global_route,-89.4,-1319.7,-2.7,59,,,,"after the repair and a second route: central channel 1, over banks 58; 4501 s on 10 threads"
top_a0_crossing,e319345,texel_cache,route,-99.9,-1016.3,-14.1,59,16,,,"40 passes, 3365 s on 14 threads: 17666 markers after pass 0, 16 after the last (8 shorts, 7 spacing, 1 end-of-line), 6 at u_bank1's east edge, 7 on net63473 at x 196 um"
top_a0_crossing,e319345,texel_cache,eco,-69.1,-843.3,-14.1,,,65175,,"Vt ECO: 90 cells to SLVT (5.6%); figures from the finish stage's extraction (the ECO's own report read -2268.3 ps, not traced)"
top_a0_crossing,e319345,texel_cache,flat_timing,-95.0,,-14.1,,,,,"joined SPEF; shift SS and FF pass; bank own paths pass in all four placements; misses: top own func SS setup -95.0 and hold -2.7, u_bank1 in -9.7, outs of u_bank2 -39.3, u_bank1 -11.9, u_bank0 -5.5; func FF hold top own -14.1 (u_counters.input_hit[3])"
