run,level,variant,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
lane-r1,jtb_lane,base,3_place,-2.4,-3.8,11.4,n/a,not routed,6874.1,48095
lane-r1,jtb_lane,final,3_place,-2.0,-3.2,11.3,n/a,not routed,7483.6,52923
lane-r2,jtb_lane,base,3_place,3.8,0.0,11.3,0.099,not routed,6873.5,48074
lane-r2,jtb_lane,final,3_place,0.1,0.0,11.3,0.099,not routed,7471.8,52912
top-r2,jtb_top,base,3_place,-1191.6,-7103247.3,11.5,0.220,not routed,26155.4,177921
top-r1,jtb_top,base,2_4_floorplan_pdn (failed PDN-0179),,,,,,,157217
lane-r3,jtb_lane,base,3_place,-1.3,-1.3,11.4,0.193,not routed,6873.1,48528
lane-r3,jtb_lane,final,3_place,0.3,0.0,11.3,0.194,not routed,7452.4,52410
lane-r4,jtb_lane,base,3_place,0.0,0.0,11.4,0.100,not routed,6910.7,48916
lane-r4,jtb_lane,base,4_cts,-17.2,-297.9,-36.3,n/a,not routed,7620.8,56319
lane-r4,jtb_lane,base,5_1_grt (failed GRT-0116),,,,397,not routed,7620.8,56319
lane-r4,jtb_lane,base,5_1_grt,-17.2,-297.9,-36.3,0,not routed,7620.8,56319
lane-r4,jtb_lane,base,5_2_route (stopped in iteration 1),,,,0,25671 after iteration 0,7620.8,56319
top-r3a,jtb_top,base,3_4_place_resized,-479.3,-363461.2,n/a,0.22,not routed,n/a,105737
top-r3a,jtb_top,base,3_5 with setup repair (stopped),-555.0,-332454.2,n/a,0.22,not routed,n/a,105737
top-r3b,jtb_top,base,3_4_place_resized,-401.3,-291756.5,n/a,0.22,not routed,n/a,105737
top-r3b,jtb_top,base,3_place,-185.2,-229525.1,11.6,0.22,not routed,19803.3,117223
lane-r4,jtb_lane,final,3_place,-1.7,-5.3,11.3,n/a,not routed,7463.7,52683
lane-r5,jtb_lane,base,3_place,0.0,0.0,11.4,n/a,not routed,6910.7,48916
lane-r5,jtb_lane,base,4_cts,-27.6,-696.3,-43.7,n/a,not routed,7574.1,54214
lane-r5,jtb_lane,base,5_1_grt,-27.6,-696.3,-43.7,0,not routed,7574.1,54214
lane-r5,jtb_lane,base,5_2_route pass 1,n/a,n/a,n/a,0,4802 markers,7574.1,54214
top-r4,jtb_top,base,3_4_place_resized,-146.6,-204463.0,n/a,n/a,not routed,n/a,105623
top-r4,jtb_top,base,3_place,-85.1,-114094.1,11.4,n/a,not routed,19797.6,116298
lane-r5,jtb_lane,base,5_route,0.0,0.0,-34.8,0,0 router markers,7574.1,54214
lane-r5,jtb_lane,base,6_final (extracted),0.0,0.0,-34.8,0,0 router markers,7574.1,54214
lane-r5,jtb_lane,base,6_final (SPEF read back),-173.4,-30355.2,-35.7,0,0 router markers,7574.1,54214
lane-r5,jtb_lane,final,3_place,-0.9,-4.7,11.4,n/a,not routed,7463.7,52683
top-r5,jtb_top,base,3_place,-185.1,-157638.0,11.7,n/a,not routed,20832.9,123000
lane-r6,jtb_lane,base,5_1_grt,0.0,0.0,-49.2,0,not routed,7614.7,54606
top-r5,jtb_top,base,4_cts (no repair),-703.4,-1781581.7,-310.0,n/a,not routed,21941.6,n/a
top-r6,jtb_top,base,3_place,-437.8,-1268691.3,11.3,n/a,not routed,n/a,141914
lane-r7,jtb_lane,base,3_place,0.0,0.0,11.4,n/a,not routed,6910.7,48916
lane-r7,jtb_lane,base,6_final (SPEF read back),-52.7,-1048.7,-34.1,0,0 router markers,7614.7,54606
top-r7,jtb_top,base,3_place,-437.8,-1268691.3,11.3,231913 (trial),not routed,23704.6,141914
top-r7w,jtb_top,base,3_place (east column +25.92 um),-210.9,-358491.0,9.3,101362 (trial),not routed,22577.7,134263
top-r8,jtb_top,base,3_place,-447.7,-1286224.6,9.3,27747 (trial),not routed,23282.3,136510
top-r6,jtb_top,base,4_cts (designed tree in a session; no repair),-588.8,-1908208.0,-149.9,n/a,not routed,n/a,n/a
top-r8n,jtb_top,base,3_place (no routability mode),-1.8,-11.2,11.5,42003 (trial),not routed,21353.9,122779
top-r8n,jtb_top,base,4_cts (designed tree; no repair),-441.8,-403242.0,-268.6,n/a,not routed,22688.2,130634
lane-r8,jtb_lane,base,6_final (SPEF read back),-41.8,-563.6,-5.9,0,0 router markers,n/a,54627
top-r8d,jtb_top,base,3_place (no routability mode; density 0.45),-7.9,-126.1,n/a,n/a,not routed,n/a,125360
top-r8n,jtb_top,base,global-route trial of 3_place,n/a,n/a,n/a,42003 (trial),not routed,n/a,n/a
top-r8d,jtb_top,base,global-route trial of 3_place,n/a,n/a,n/a,23408 (trial),not routed,n/a,n/a
top-r9,jtb_top,base,3_place (stack SRAMs at the east edge; density 0.45),-2.9,-44.1,11.8,2621 (trial),not routed,21958.3,126649
top-r9l,jtb_top,base,3_place (as top-r9; density 0.35),-104.6,-66633.9,11.3,n/a,not routed,22401.1,129958
top-r9,jtb_top,base,4_cts (designed tree with feeds; setup repair stopped twice),-250.2,-168819.8,n/a,n/a,not routed,n/a,n/a
top-r9,jtb_top,base,5_1_grt (tree without repair),n/a,n/a,n/a,0,not routed,n/a,136566 nets
top-r9,jtb_top,base,5_route (tree without repair),n/a,n/a,n/a,0,0 router violations,n/a,n/a
top-r9,jtb_top,base,6_final slow (tree without repair),-429.4,-589378.4,-238.4,0,0 router violations,n/a,134611
top-r9,jtb_top,base,6_final fast (tree without repair),-32.4,-89.3,-135.4,0,0 router violations,n/a,134611
top-r10,jtb_top,base,3_place (scan_out on the south edge),-0.9,-0.9,11.6,n/a,not routed,21980.6,127087
top-r10,jtb_top,base,4_cts balanced (slow corner alone; no repair),-339.9,-213992.0,-115.0,n/a,not routed,n/a,n/a
top-r10,jtb_top,base,4_cts with bulk hold cells (slow corner alone),-333.6,-242016.0,-32.5,n/a,not routed,25327.2,154246
top-r10,jtb_top,final,3_place (final revision; same outline and pins as the base),-37.5,-2450.5,11.7,n/a,not routed,23814.2,141074
top-r10,jtb_top,base,5_1_grt,n/a,n/a,n/a,0,not routed,n/a,156595 nets
top-r10,jtb_top,base,5_route,n/a,n/a,n/a,0,0 router violations,n/a,n/a
top-r10,jtb_top,base,6_final slow (flat timing with the lanes inside),-426.5,-685989.1,-162.8,0,0 router violations,25327.2,154246
top-r10,jtb_top,base,6_final fast (flat timing with the lanes inside),0.0,0.0,-181.7,0,0 router violations,25327.2,154246
lane-r9,jtb_lane,base,eco 6_final attempt 2 (delay cells as repeaters; SPEF read back),-201.6,-4759.9,-4.5,n/a,0 router markers,7633.0,54811
lane-r9,jtb_lane,base,eco 6_final attempt 3 (SPEF read back),-37.3,-441.6,-4.6,n/a,0 router markers,7634.9,54813
top-r11,jtb_top,base,5_1_grt (route repair's own figures on global-route wires),-354.6,-493218.4,-54.5,0,not routed,n/a,n/a
top-r11,jtb_top,base,5_route,n/a,n/a,n/a,0,1 router violation (M6 short at lane 1),n/a,n/a
top-r11,jtb_top,base,6_final slow (flow report; SPEF read back),-383.7,-625571.7,-71.3,0,1 router violation (M6 short at lane 1),25032.6,161469
top-r11,jtb_top,base,6_final fast (flow report; SPEF read back),-23.6,-23.6,-78.7,0,1 router violation (M6 short at lane 1),25032.6,161469
top-r11-eco,jtb_top,base,eco delay cells placed slow (session figures; SPEF read back; new nets without wires),-383.7,n/a,-18.9,n/a,not routed,n/a,166845
top-r11-eco,jtb_top,base,eco delay cells placed fast (session figures; SPEF read back; new nets without wires),-25.5,n/a,-29.0,n/a,not routed,n/a,166845
top-r11-eco,jtb_top,base,eco placed.odb slow (flow report; 9775 nets without wires; not comparable),-383.2,-608866.1,-91.2,n/a,not routed,25362.0,166845
top-r11-eco,jtb_top,base,eco placed.odb fast (flow report; 9775 nets without wires; not comparable),-22.4,-22.4,-96.3,n/a,not routed,25362.0,166845
top-r11-eco,jtb_top,base,eco detailed route (stopped in iteration 0),n/a,n/a,n/a,n/a,641160 markers at 10% of iteration 0,n/a,n/a
lane-r10,jtb_lane,base,eco 6_final attempt 1 (SPEF read back; database written after extraction),0.0,0.0,-4.0,n/a,0 router markers in the router; sign-off 25533 routing markers and 15304 DRC errors,7644.1,54846
lane-r10,jtb_lane,base,eco 6_final attempt 2 (SPEF read back; database written before extraction),0.0,0.0,-4.0,n/a,0 router markers; 23 drt::check_drc markers in a 30 x 15 um window; no sign-off run,7644.1,54846
top-r12,jtb_top,base,5_1_grt (route repair's own figures on global-route wires),-340.9,-510454.1,-48.3,0,not routed,25177.5,163312
top-r12,jtb_top,base,5_route (stopped in iteration 27 at 115 markers),n/a,n/a,n/a,0,115 router markers (not converged),n/a,n/a
lane-final-r1,jtb_lane,final,4_cts attempt 1 (repair session figures; stopped in legalization with DPL-0036 on 73 cells),-54.8,n/a,-51.4,n/a,not routed,n/a,59063
lane-final-r1,jtb_lane,final,4_cts (one free site between neighbours),-122.8,-7242.6,-26.0,n/a,not routed,8247.7,59089
lane-final-r1,jtb_lane,final,5_1_grt,-61.6,-111.7,-23.2,0,not routed,8289.1,59463
lane-final-r1,jtb_lane,final,5_route (extracted),-53.1,-1153.4,6.0,0,0 router markers,8289.1,59463
lane-final-r1,jtb_lane,final,eco repair session (flow extraction; routing session terminated in pass 3),-46.7,-74.9,10.0,n/a,not routed,n/a,n/a
top-r13,jtb_top,base,4_cts setup repair session (placement estimates),-101.6,-10956.1,-119.7,n/a,not routed,n/a,n/a
top-r13,jtb_top,base,5_1_grt (route repair's own figures on global-route wires),-228.7,-247220.9,-55.4,0,not routed,25337.1,165262
top-r13,jtb_top,base,5_route (stopped after pass 30),n/a,n/a,n/a,0,2 router markers (M2 and M3 shorts beside staging SRAM 2),n/a,n/a
top-r13,jtb_top,base,6_final (extracted; FF hold -76.6),-348.3,-383768.0,-49.1,0,2 router markers,25337.1,165262
top-r13-eco,jtb_top,base,eco session on 6_final.odb (three marker nets and two registers' nets rerouted; 30 passes),n/a,n/a,n/a,0,133 router markers (not written),n/a,n/a
top-r14,jtb_top,base,4_cts setup repair session (placement estimates; SRAM clock targets at the writers' median),-101.6,-10956.1,-119.7,n/a,not routed,n/a,n/a
top-r14,jtb_top,base,5_1_grt (route repair's own figures on global-route wires; no SRAM buffer sized),-339.1,-194516.2,-49.9,0,not routed,25317.1,165152
lane-final-r2,jtb_lane,final,5_1_grt (repair's own figures; SRAM leaf mended; stopped after this stage),-62.7,-109.1,n/a,0,not routed,n/a,n/a
lane-final-r3,jtb_lane,final,5_1_grt (repair's own figures; tape bank hold mux),0.0,0.0,10.0,0,not routed,n/a,n/a
lane-r11,jtb_lane,base,5_1_grt (report on placement estimates),-37.3,-967.5,5.4,0,not routed,7634.8,54745
lane-r11,jtb_lane,base,5_route (SPEF read back; FF hold -6.0),-61.6,-2923.3,-7.5,0,0 router markers,7634.8,54745
lane-r11,jtb_lane,base,eco repair session (its extraction; route not run),-33.4,-1964.9,10.0,0,not routed again,not read,not read
lane-r12,jtb_lane,base,5_1_grt (repair's own figures),-5.8,n/a,3.6,0,not routed,n/a,n/a
lane-r12,jtb_lane,base,5_route (flow extraction; FF hold),-93.1,-967.8,0.9,0,0 router markers,n/a,n/a
lane-r12,jtb_lane,base,eco round 1 (flow extraction; sign-off read the same setup),-232.8,-1377.9,-0.3,0,0 router markers,7779.7,56022
lane-final-r4,jtb_lane,final,5_1_grt (repair's own figures),0.0,n/a,10.0,0,not routed,n/a,n/a
lane-final-r4,jtb_lane,final,5_route (flow extraction; FF hold),-36.9,-1231.0,4.0,0,0 router markers,n/a,n/a
lane-final-r4,jtb_lane,final,eco round 1 (flow extraction; sign-off hold -4.8 at FF),0.0,0.0,-4.8,0,0 router markers,8416.9,60697
top-r15,jtb_top,base,3_place (lane-r12 placed views; tree and route not run),-8.8,-75.3,11.6,n/a,not routed,21947.5,126950
top-r16,jtb_top,base,3_place (placed lane views at ac7ba45),-0.7,-1.1,11.8,n/a,not routed,22095.4,128630
top-r16,jtb_top,final,3_place (placed lane views at ac7ba45),-0.7,-3.2,11.5,n/a,not routed,23980.8,140800
lane-r13,jtb_lane,base,5_1_grt (one-corner report; repair session -5.8 and +3.6),-23.0,-171.6,-18.9,n/a,not routed,n/a,55858
lane-final-r5,jtb_lane,final,5_route (flow extraction; FF hold),-36.9,-1231.0,4.0,0,0 router markers,n/a,n/a
lane-final-r5,jtb_lane,final,eco round 1 (flow extraction; FF hold; changed nets only),0.0,0.0,-3.4,0,0 router markers,n/a,n/a
top-r16,jtb_top,final,4_cts (setup repair session; lane-final-r5 6_final views),-118.9,-40603.8,n/a,n/a,not routed,n/a,n/a
top-r16,jtb_top,final,5_1_grt (one-corner report; FF hold),-271.7,-533839.3,-203.6,n/a,not routed,27451.8,180826
lane-final-r5,jtb_lane,final,eco round 2 (sign-off; setup 0 ns at SS; hold at worst corner),0.0,0.0,2.3,0,0 router markers,n/a,60715
lane-r13,jtb_lane,base,5_route (flow extraction; FF hold),-93.1,-967.8,0.9,0,0 router markers,n/a,n/a
lane-r13,jtb_lane,base,eco round 2 (sign-off; setup at SS; hold at FF),-2.1,-2.1,-8.8,0,0 router markers,7721.4,56142
top-r17,jtb_top,final,4_cts (setup repair session; lane-final-r5 eco views),-113.8,-16646.2,n/a,n/a,not routed,25257.2,147781
top-r17,jtb_top,final,5_1_grt without setup repair (report on global routes; FF hold),-421.4,-274914.0,-62.2,n/a,not routed,27386.2,179404
top-r17,jtb_top,base,4_cts (setup repair session; lane-r13 eco views),-123.4,-15159.9,n/a,n/a,not routed,n/a,n/a
top-r17,jtb_top,final,5_1_grt with setup repair (report on global routes; FF hold),-98.9,-23406.5,-73.0,n/a,not routed,27521.8,181160
top-r18,jtb_top,base,3_place (placed lane views; repeats top-r16),-0.7,-1.1,11.8,n/a,not routed,22095.4,128630
top-r18,jtb_top,final,3_place (placed lane views; repeats top-r16),-0.7,-3.2,11.5,n/a,not routed,23980.8,140800
lane-final-r6,jtb_lane,final,3_place,-0.8,-0.8,11.3,n/a,not routed,7579.9,53836
lane-final-r6,jtb_lane,final,eco round 2 (flow extraction; FF hold; sign-off PASS at 6807db5),0.0,0.0,2.3,0,0 router markers,8419.8,60715
lane-r14,jtb_lane,base,eco round 3 (sign-off at 6807db5; setup at SS; hold at FF),0.0,0.0,-2.1,0,0 router markers,7798.0,56151
top-r18,jtb_top,final,4_cts (setup repair session; lane-final-r6 eco views; W gate 100 ps late),-67.3,-13676.7,-176.7,n/a,not routed,25258.2,147809
top-r18,jtb_top,base,4_cts (setup repair session; lane-r14 eco views; W gate 100 ps late),-64.4,-8140.4,n/a,n/a,not routed,n/a,n/a
top-r18,jtb_top,final,5_1_grt with bounded setup repair (report on global routes; FF hold),-85.1,-50679.9,-53.7,n/a,not routed,27555.9,181884
lane-final-r7,jtb_lane,final,eco (2 rounds; skew buffers kept; sign-off at d7ac68b; FF hold),0.0,0.0,3.9,0,0,8359.5,60859
top-r19,jtb_top,final,3_place (merge and writer mends; lane-final views-placed),-46.6,-5300.1,11.7,n/a,not routed,24558.6,145314
top-r19,jtb_top,base,3_place (merge and writer mends; lane views-placed),-2.9,-11.2,11.8,n/a,not routed,22803.8,133414
lane-r15,jtb_lane,base,eco (4 rounds; skew buffers kept; sign-off at a85c94f; FF hold),0.0,0.0,8.7,0,0,7739.5,56288
top-r19,jtb_top,final,4_cts (setup repair session; lane-final-r7 eco views),-103.3,-33095.2,-136.1,n/a,not routed,25884.8,152527
top-r19,jtb_top,base,4_cts (setup repair session; lane-r15 eco views),-84.8,-22872.9,-144.0,n/a,not routed,24056.3,140196
top-r19,jtb_top,final,5_1_grt with bounded setup repair (report on global routes; FF hold),-142.7,-125436.0,-54.0,n/a,not routed,28306.7,188182
lane-r16,jtb_lane,base,3_place (tape bank mends; tree stage failed DPL-0036),-4.1,-24.5,11.4,n/a,not routed,7256.8,51782
lane-r16,jtb_lane,final,3_place (tape bank mends; tree stage failed DPL-0036),-1.4,-3.1,11.7,n/a,not routed,7819.0,55308
lane-r17,jtb_lane,base,5_1_grt (tape bank mends; 60 congestion passes; legalization with the pad failed DPL-0036),n/a,n/a,n/a,0,not routed,n/a,n/a
lane-r17,jtb_lane,final,5_1_grt (tape bank mends; stopped in its second set of 30 congestion passes),n/a,n/a,n/a,12851,not routed,n/a,n/a
lane-r18,jtb_lane,base,3_place (outline 227.07 x 103.68 um),-2.6,-4.7,11.4,n/a,not routed,7279.6,51915
lane-r18,jtb_lane,final,3_place (outline 227.07 x 103.68 um),-3.2,-6.4,11.4,n/a,not routed,7778.7,55092
lane-r18,jtb_lane,base,6_final (before ECO; FF hold),-50.9,-254.8,-5.4,0,0 router markers,8017.3,57872
top-r20,jtb_top,base,3_place (outline 401.328 x 496.8 um; lane-r18 placed views),-0.9,-2.3,11.7,n/a,not routed,22845.1,133842
top-r20,jtb_top,final,3_place (outline 401.328 x 496.8 um; lane-r18 placed views),-1.3,-2.2,11.7,n/a,not routed,24558.6,145704
lane-r18,jtb_lane,final,6_final (before ECO; FF hold),-29.9,-994.2,0.7,0,0 router markers,8540.2,61246
lane-r18,jtb_lane,base,eco (three rounds; sign-off FAIL on slack, clocks and electrical),-7.0,-169.8,7.7,0,0 router markers,8100.4,58560
lane-r18,jtb_lane,final,eco (two rounds; sign-off FAIL on slack, clocks and electrical),-16.9,-24.8,9.8,0,0 router markers,n/a,61629
top-r21,jtb_top,base,3_place (RTL a114d3f; lane-r19 placed views),-2.1,-8.6,11.6,n/a,not routed,22754.1,133010
top-r21,jtb_top,final,3_place (RTL a114d3f; lane-r19 placed views),-5.9,-119.4,11.7,n/a,not routed,24461.9,145108
lane-r19,jtb_lane,base,6_final (before ECO; FF hold; same as lane-r18),-50.9,-254.8,-5.4,0,0 router markers,n/a,n/a
lane-r19,jtb_lane,final,6_final (before ECO; FF hold; same as lane-r18),-29.9,-994.2,0.7,0,0 router markers,n/a,n/a
top-r22,jtb_top,base,3_place (RTL 8f6edba; ten drain buffer slots),-26.6,-1471.0,11.6,n/a,not routed,23567.1,136670
top-r22,jtb_top,final,3_place (RTL 8f6edba; ten drain buffer slots),-30.1,-1444.3,11.5,n/a,not routed,25449.4,150434
lane-r20,jtb_lane,final,eco round 1 route (not finished; script edited during the run),n/a,n/a,n/a,0,0 router markers,n/a,n/a
