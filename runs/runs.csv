run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
lane-synth-01,2026-12-22,aa267b1,lane,synth,,,,,,1787.5,9581
lane-place-01,2026-12-22,aa267b1,lane,place,-75.8,-2766.7,-10.0,0.099,,2168.1,10490
lane-place-02,2026-12-22,aa267b1,lane,place,-74.8,-2738.2,-10.0,0.099,,2168.4,10444
top-place-01,2026-12-22,aa267b1,top,place,12.9,0.0,-378.1,0.098,,3962.0,26691
top-place-02,2026-12-22,aa267b1,top,place,-30.3,-122.5,18.4,0.099,,4235.3,28431
lane-place-03,2026-12-22,aa267b1,lane,place,31.3,0.0,-4.4,0.099,,2244.1,10764
top-place-03,2026-12-22,aa267b1,top,place,-2.1,-2.1,18.7,0.098,,4243.5,28119
top-place-04,2026-12-22,aa267b1,top,place,11.6,0.0,14.4,0.098,,4245.4,28091
top-place-05,2026-12-22,aa267b1,top,place,15.4,0.0,10.6,0.099,,,28105
lane-route-01,2026-12-23,aa267b1,lane,route,-3.3,-24.1,-22.5,,0,2364.8,11828
lane-route-02,2026-12-23,aa267b1,lane,route,1.4,0.0,2.5,,0,2395.9,12080
top-place-06,2026-12-23,aa267b1,top,place,-5.7,-5.7,12.2,0.099,,4431.0,29441
top-place-07,2026-12-23,aa267b1,top,place,14.3,0.0,7.3,0.100,,4119.7,27297
lane-route-03,2026-12-23,aa267b1,lane,route,3.0,0.0,1.5,,0,2387.5,12042
lane-route-04,2026-12-23,dd52368,lane,signoff,3.0,0.0,1.5,,0,2387.5,12042
top-route-01,2026-12-23,dd52368,top,signoff,-30.4,,-340.0,,0,4762.4,34333
top-route-02,2026-12-23,437b782,top,signoff,-30.6,,-31.1,,0,4429.7,29912
lane-route-05,2026-12-23,db01e55,lane,signoff,4.1,0.0,3.1,,0,2368.7,11677
top-route-03,2026-12-23,87fbe89,top,signoff,-27.6,,-29.5,,0,4574.4,31433
top-route-04,2026-12-23,67e38e8,top,signoff,-28.5,,-28.6,,0,4577.6,31433
top-crpr-01,2026-12-23,a14fcb1,top,flat timing without CRPR,-58.6,,-58.6,,,4577.6,31433
lane-route-06,2026-12-23,8602306,lane,signoff,4.1,0.0,3.1,,0,2368.7,11677
top-route-05,2026-12-23,8602306,top,signoff,-28.5,,-28.6,,0,4577.6,31433
lane-route-07,2026-12-23,54b123f,lane,signoff,4.1,0.0,3.1,,0,2368.7,11677
top-route-06,2026-12-23,54b123f,top,signoff,-28.5,,-28.6,,0,4577.6,31433
lane-route-08,2026-12-23,71af102,lane,signoff,5.5,0.0,4.9,,0,2370.2,11667
top-route-07,2026-12-23,71af102,top,signoff,-24.5,,-24.8,,0,4477.6,30196
top-deskew-01,2026-12-23,0da2af4,top,tx deskew trial (flat SS and FF),,,,,,,
top-budget-01,2026-12-23,efb565d,top,tx budget derivation (flat SS and FF),4.1,,3.7,,,4477.6,30196
top-shift-01,2026-12-23,71af102,top,flat shift FF with hand-off constraints,,,-9.0,,,4477.6,30196
lane-route-09,2026-12-23,0b55b1f,lane,signoff,5.5,0.0,4.9,,0,2370.2,11667
top-route-08,2026-12-23,0b55b1f,top,signoff,-24.5,,-24.8,,0,4477.6,30196
lane-route-10,2026-12-24,5c8cac2,lane,signoff,4.4,0.0,6.6,,0,2374.3,11640
top-route-09,2026-12-24,5c8cac2,top,signoff,0.8,0.0,0.5,,0,4571.6,31488
top-eco1-01,2026-12-24,535bf6c,top,eco1 layout (checks with --only),0.8,0.0,0.5,,0,4589.1,31640
lane-route-11,2026-12-24,2efce8b,lane,signoff,4.4,0.0,6.6,,0,2374.3,11640
top-eco1-02,2026-12-24,2efce8b,top,signoff eco1,0.8,0.0,0.5,,0,4589.1,31640
lane-route-12,2026-12-24,8ed1f36,lane,signoff,5.3,0.0,5.9,,0,2387.4,11790
top-route-10,2026-12-24,8ed1f36,top,signoff,1.2,0.0,0.9,,0,4621.8,31156
top-eco2-01,2026-12-24,0868f92,top,signoff eco2,-2.6,-2.6,0.9,,0,4621.8,31156
lane-route-13,2026-12-24,3ea223e,lane,signoff,5.3,0.0,5.9,,0,2387.4,11790
top-route-11,2026-12-24,3ea223e,top,signoff,1.2,0.0,0.9,,0,4621.8,31156
top-eco2-02,2026-12-24,3ea223e,top,signoff eco2,1.2,0.0,0.9,,0,4621.8,31156
lane-route-14,2026-12-25,70317e6,lane,signoff,2.9,0.0,4.0,,0,2387.3,11760
top-route-12,2026-12-25,70317e6,top,signoff,2.3,0.0,2.4,,0,4674.9,32038
top-eco2-03,2026-12-25,70317e6,top,signoff eco2,2.3,0.0,2.4,,0,4674.9,32038
lane-route-15,2026-12-25,364b1ae,lane,signoff,8.0,0.0,7.3,,0,2409.7,11967
top-route-13,2026-12-25,364b1ae,top,signoff (crossings FAIL; stopped),,,,,,,
top-route-14,2026-12-25,3dc6a1b,top,signoff (electrical and clocks FAIL; stopped),,,,,,,
top-route-15,2026-12-25,9190717,top,signoff OPEN (goal listed),3.0,0.0,1.4,,0,4613.4,31427
lane-route-16,2026-12-25,a2de9f8,lane,signoff,6.9,0.0,7.1,,0,2422.5,11891
top-route-16,2026-12-26,9b41dc3,top,signoff OPEN (goal listed),1.7,0.0,1.2,,0,4645.1,31801
lane-route-17,2026-12-26,afccb1d,lane,signoff,6.9,0.0,7.1,,0,2422.5,11891
