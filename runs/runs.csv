run,label,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells
synth-01,first synthesis of the complete RTL,uncommitted,synthesis,,,,,,294118,18472
place-01,first placement of that netlist,uncommitted,8_detail_place,0.487,0.000,-0.416,,,,
route-trial-01,trial global route of a later placement,uncommitted,global route (outside the flow),,,,8,,,
place-02,input stream pins a routing cell long,uncommitted,8_detail_place,0.500,0.000,-0.415,0,,376838,23883
route-01,first routed layout and whole sign-off run,uncommitted,sign-off,0.878,0.000,0.022,1,0,391798,24841
route-02,Metal2 at half capacity and 0.15 ns of hold margin at global route,uncommitted,sign-off,0.777,0.000,0.048,0,0,394088,25115
route-03,the RTL at COEF_WIDTH 18 through the same flow,eca8cc6,sign-off,0.935,0.000,0.090,0,0,415616,27022
route-04,unit clock gates ahead of the fine gates (RTL 2f17d8b),2f17d8b,sign-off,0.931,0.000,0.068,0,0,417185,27138
drc-01,DRC with the kit's extra rules on the GDS of signoff-03,d624f7c,drc,,,,,0,,
signoff-04,whole sign-off with the extra DRC rules,f04c6bb,sign-off,0.931,0.000,0.068,0,0,417185,27138
equiv-01,equivalence job without a free x (RTL f04745b),f04745b,equivalence,,,,,,,
route-05,decap before detailed routing and notch pins one spacing off the edge (own extraction),d095d11,layout checks of sign-off,1.007,0.000,0.074,0,0,414030,
views-01,hand-off views and their own checks,c1a559c,views,0.901,0.000,0.035,,,,
signoff-05,recording run of the layout with decap and buffered reset ports,330ca14,sign-off,0.856,0.000,0.027,0,0,416002,27125
signoff-06,closing run: make signoff from a clean checkout,7f32f7e,sign-off,0.856,0.000,0.027,0,0,416002,27125
release-01,release bars on the build of signoff-06,7f32f7e,sign-off --release,0.856,0.000,0.027,0,0,416002,27125
signoff-07,closing run: make signoff from a clean checkout,32697fa,sign-off,0.856,0.000,0.027,0,0,416002,27125
release-02,release bars on the build of signoff-07,32697fa,sign-off --release,0.856,0.000,0.027,0,0,416002,27125
views-02,views at sign-off's RC corners on the 1.0 layout,uncommitted,views,,,,,,,
eco-01,first ECO layouts on the routed 1.0 database,uncommitted,eco sign-off,0.820,0.000,0.039,0,0,432435,28427
signoff-08,release run of 1.1: make signoff from a clean checkout,06c1e90,sign-off,0.820,0.000,0.041,0,0,432435,28427
release-03,release bars of 1.1 on the build of signoff-08,06c1e90,sign-off --release,0.820,0.000,0.041,0,0,432435,28427
eco-02,VERSION register as a metal-only ECO on the routed 1.1 database,uncommitted,version sign-off subsets,0.820,0.000,0.041,0,0,432435,28427
signoff-09,release run of 1.2: make signoff from a clean checkout,7ce5c7c,sign-off,0.820,0.000,0.041,0,0,432435,28427
release-04,release bars of 1.2 on the build of signoff-09,7ce5c7c,sign-off --release,0.820,0.000,0.041,0,0,432435,28427
power-02,power breakdown of release 1.2 and the power check's rules for broken runs,ac86775,power on the 1.2 release build,,,,,,,
power-03,baseline of the folded sources and each power change measured on a routed layout,85bc8a6,routed layouts and power,0.226,0.000,0.063,0,0,423104,28137
place-03,pins from 1.2's abstract and clock arrival at the port registers set to 1.2's,85bc8a6,clock tree to detailed route,0.226,0.000,0.063,0,0,423104,28137
signoff-10,release run of 1.3: make signoff from a clean checkout,8d1b2cc,sign-off,0.226,0.000,0.063,0,0,423104,28137
release-05,release bars of 1.3 on the build of signoff-10,8d1b2cc,sign-off --release,0.226,0.000,0.063,0,0,423104,28137
rebuild-01,releases 1.2 1.0 and 1.1 rebuilt from their commits against their digests,8d1b2cc,rebuild-release,,,,,,,
timing-01,release 1.3's routed layout timed at 8.000 ns with failing endpoints by class,8d1b2cc,routed layout timed at 8.000 ns,-0.285,-2.932,0.063,,,423104,28137
cases-01,the 125 MHz case set and release 1.3's function at 8.000 ns,7e084a5,RTL and routed netlist runs,,,,,,,
rebuild-02,release 1.3 rebuilt from 8d1b2cc against its digests,8d1b2cc,rebuild-release,,,,,,,
bench-01,the clear trials at any clock pair and every run of both case sets passing,04188c5,RTL and routed netlist runs,,,,,,,
timing-02,the 1.4 layout closed at 8.000 ns with the SRAM outputs' first cells at their pins,a3e7528,routed layout timed by class at 8.000 and 8.51 ns,0.321,0.000,0.064,,,,
power-04,power of the 1.4 layout at both clocks against 1.3's breakdown,a3e7528,routed netlist runs of both case sets,,,,,,,
signoff-11,sign-off of the 1.4 layout with its figures recorded,a3e7528,sign-off,0.323,0.000,0.063,0,0,424767,28237
signoff-12,release run of 1.4: make signoff from a clean checkout,c5df7e0,sign-off,0.323,0.000,0.063,0,0,424767,28237
release-06,release bars of 1.4 on the build of signoff-12,c5df7e0,sign-off --release,0.323,0.000,0.063,0,0,424767,28237
rebuild-03,release 1.4's digests from a clean build of c5df7e0 and releases 1.0 to 1.3 rebuilt against their digests,c5df7e0,release-digests and rebuild-release,,,,,,,
place-04,arrangements A B and C of the compact L at placement and global route,46d0fb3,10_global_route,0.422,0.000,0.288,1,,,
timing-03,the 1.4c layout timed by class at 8.000 and 8.51 ns with its clock arrival and spare budget,46d0fb3,routed layout timed by class at 8.000 and 8.51 ns,0.283,0.000,0.075,,,,
power-05,power of the 1.4c layout at both clocks against 1.4's breakdown,46d0fb3,routed netlist runs of both case sets,,,,,,,
signoff-13,sign-off of the 1.4c layout with its figures recorded,46d0fb3,sign-off,0.283,0.000,0.075,0,0,424141,28243
signoff-14,release run of 1.4c: make signoff from a clean checkout,297de7e,sign-off,0.283,0.000,0.075,0,0,424141,28243
release-07,release bars of 1.4c on the build of signoff-14 and its digests,297de7e,sign-off --release,0.283,0.000,0.075,0,0,424141,28243
figures-01,the head built clean equal to release 1.4c's digests and signed off with the documents' figures,92698d2,sign-off and layout-figures,0.283,0.000,0.075,1,0,424141,28243
bench-02,lossflush: a flush that meets a lost block; the fault of the lost flag caught in both sets,9fbd5d4,RTL runs,,,,,,,
