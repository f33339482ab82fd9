run,date,commit,level,stage reached,cells,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile-01,2026-12-22,fee98d4 + working tree,tile,synthesis,45499,,,,,,,10810
tile-02,2026-12-22,fee98d4 + working tree,tile,global placement,45158,53.76,-30.6,-1301.4,-12.4,,,21812
tile-03,2026-12-22,fee98d4 + working tree,tile,detailed placement,44504,53.31,15.9,0.0,-13.6,,,22163
tile-04,2026-12-22,fee98d4 + working tree,tile,detailed placement,45812,53.26,26.5,0.0,-12.1,,,22517
engine-01,2026-12-22,fee98d4 + working tree,engine,synthesis (failed),,,,,,,,
engine-02,2026-12-22,fee98d4 + working tree,engine,global placement,27950,79.06,-326.0,-680446.6,-13.3,,,127483
engine-03,2026-12-22,fee98d4 + working tree,engine,global placement (detailed placement failed),28521,79.06,,,,,,127483
engine-04,2026-12-22,fee98d4 + working tree,engine,detailed placement,28645,79.08,-206.8,-531102.0,-13.6,,,127483
tile-05,2026-12-22,fee98d4 + working tree,tile,clock tree and repair,50740,,0.1,0.0,14.1,,,22517
tile-06,2026-12-22,fee98d4 + working tree,tile,global placement,43569,53.39,48.6,0.0,-14.0,,,21870
tile-07,2026-12-22,b66fb80,tile,detailed placement,43571,53.39,42.1,0.0,-14.0,,,21290
engine-05,2026-12-22,b66fb80,engine,detailed placement,28261,78.95,-5.1,,-13.6,,,121761
tile-08,2026-12-22,b66fb80,tile,detailed route,47981,,0.9,0.0,14.7,0,0,21290
tile-08-signoff,2026-12-23,e909bc1,tile,whole sign-off (FAIL: gatesim ir electrical),47981,55.63,14.7,,4.3,0,0,21291
tile-09,2026-12-23,371b5ac + working tree,tile,detailed route (stopped for the RTL fix),,,6.3,,15.0,0,,21290
engine-06,2026-12-23,e909bc1 + working tree,engine,clock tree (stopped),,,,,,,,
engine-07,2026-12-23,371b5ac + working tree,engine,clock tree (stopped),,,,,,,,
tile-10,2026-12-23,b386e4f,tile,GDS and whole sign-off (FAIL: ir clocks electrical),48015,55.55,2.0,,4.3,0,0,21291
engine-08,2026-12-23,b386e4f + working tree,engine,global placement (stopped for the stagger step),28433,,-114.3,-7391.5,,,,
engine-09,2026-12-23,91f1037 + flow changes to 9561014,engine,GDS and whole sign-off (FAIL: 18 passed),40641,79.95,-303.5,,-166.2,0,1,121761
tile-11,2026-12-23,de1773d (same inputs),tile,GDS and whole sign-off (PASS),47075,55.38,3.0,,10.4,0,0,21291
tile-12,2026-12-23,7a8ca68,tile,GDS and whole sign-off (PASS),47075,55.38,3.0,,10.4,0,0,21291
engine-11,2026-12-23,cfbe4d4,engine,GDS and sign-off groups (M8 routing dropped),,,-34.0,,-43.5,0,1,121761
engine-12,2026-12-23,cd80dad,engine,GDS and whole sign-off (OPEN: 26 passed; slack clocks electrical pending),37031,79.72,-50.8,,-46.9,0,0,121761
tile-13,2026-12-23,61803e5,tile,GDS and whole sign-off (PASS),47075,55.38,3.0,,10.4,0,0,21291
engine-13,2026-12-23,702b346,engine,GDS and whole sign-off (OPEN: 26 passed; slack clocks electrical pending),37496,,-135.6,,-31.1,0,0,121761
engine-14,2026-12-24,98aba03,engine,GDS and whole sign-off (OPEN: 26 passed; slack clocks electrical pending; not adopted),39061,79.87,-597.9,,0.1,0,0,121761
engine-15,2026-12-24,aaaf9d9 (earlier form of its ECO),engine,GDS and whole sign-off (FAIL: record; 26 passed; slack clocks electrical open; not adopted),,,-107.8,,-62.1,0,0,
engine-16,2026-12-24,b887c8a,engine,GDS and whole sign-off (FAIL: record; 26 passed; slack clocks electrical open; not adopted),39248,79.92,-37.4,,-14.7,0,0,121761
engine-17,2026-12-24,982baf1,engine,first ECO pass's detailed route (stalled at 1664 violations; not completed),,,,,,,1664,
engine-18,2026-12-24,12926ed,engine,first ECO pass's whole reroute after DRT-1231 (stalled at 902 violations; not completed),,,,,,,902,
engine-19,2026-12-25,2d787fc,engine,first ECO pass (DRT-1231 twice at scan enable pins; stopped),,,,,,,,
engine-20,2026-12-25,2d787fc,engine,first ECO pass (incremental global route over 100 minutes; stopped),,,,,,,,
engine-21,2026-12-25,349fc7f,engine,first ECO pass (DRT-1231 then stalled at 1191 violations; stopped),,,,,,,1191,
engine-22,2026-12-25,349fc7f,engine,three post-route ECO passes on engine-13; GDS and whole sign-off (OPEN: 26 passed; slack clocks electrical pending; layout of record),39768,,-8.6,,-15.2,0,0,121761
engine-23,2026-12-25,9d86be8 + working tree,engine,fourth ECO pass first trial (long slew nets rerouted in M4-M7 corridors; router aborted on DRT-0255; not completed),,,,,,,,
engine-23,2026-12-25,2153a9a,engine,fourth ECO pass on engine-22 (hold to 10 ps; no clock split); GDS and whole sign-off (OPEN: 26 passed; slack clocks electrical open; setup only),40551,,-8.4,,6.7,0,0,121761
engine-24,2026-12-25,1a00917,engine,fifth ECO pass on engine-23 (useful skew at setup misses); GDS and whole sign-off (OPEN: 27 passed; clocks electrical pending),40598,,2.9,,9.2,0,0,121761
engine-25,2026-12-25,f93cf36,engine,sixth ECO pass on engine-24 (load groups; repeaters on long wires; clock pin buffers); GDS and whole sign-off (PASS: 29 passed; layout of record),40639,,0.85,,5.8,0,0,121761
engine-26,2026-12-25,9e47f69,engine,designed clock distribution (trunks; multiplexers at the west strip; six regions; stagger line spread along the spine); placed from the floorplan; tree; routed; GDS; no ECO; trial sign-off (FAIL: slack clocks electrical gatesim; shift setup -454.1 ps at SS),35890,,-36.0,,4.6,0,0,121761
tile-14,2026-12-25,865a4f5,tile,rebuilt from an empty build by make engine and make signoff (release run); GDS and whole sign-off (PASS: 28 passed; every figure equal to tile-13's); --release PASS (29 passed),47075,55.38,3.0,,10.4,0,0,21291
engine-27,2026-12-25,865a4f5,engine,designed clock distribution (line in the west strip; tap trunks; M8 and M9 pins) rebuilt from an empty build by make signoff; one ECO pass; clock trim; GDS and whole sign-off (FAIL: 23 passed; routing drc lvs from the trim's extracted database; slack clocks electrical),36150,,-59.7,,-12.5,0,0,121761
engine-28,2026-12-25,3a0e1d6,engine,engine-27's ECO database finished again with the clock trim in two sessions; GDS and whole sign-off (FAIL as run: slack clocks electrical open; routing drc lvs failed only on engine-27's pending rows),36150,,-59.7,,-12.5,0,0,121761
engine-29a,2026-12-26,9ce6b58,engine,third attempt at the designed distribution (failure flags beside their compare trees; leaf buffers moved and one round of leaf splits after the tree; no gate on a delay cell's net; 20% slew margin at global route); first ECO form with a branch balance; clock trim; GDS and whole sign-off (FAIL: slack and clocks; setup -39.7 ps from m_axis_tready; port register skew 66.3 ps at m_axis_tlast),,,-39.7,,,0,0,121761
engine-29,2026-12-26,a3b5a7a,engine,engine-29a's route with the ECO's second form (no branch balance; useful skew under the latest register); clock trim; GDS and whole sign-off (FAIL: slack; setup -30.0 ps at SS at 8 endpoints from m_axis_tready); clock report 603.8 ps and 130.9 ps,37281,79.81,-30.0,,2.5,0,0,121761
engine-30,2026-12-26,a8c10f2,engine,engine-29's flow with the stream output's counters held on the m_axis_tready pin's row (at its west end) during global placement; ECO second form; clock trim (17 swaps); GDS and whole sign-off (FAIL: slack; setup -5.6 ps at SS at 3 endpoints from m_axis_tready); clock report 588.9 ps and 89.0 ps; stagger 251.0 ps at FF,37110,79.80,-5.6,,0.6,0,0,121761
tile-15,2026-12-26,2c8ff03,tile,release run for 1.0 from an empty build (make signoff); final netlist equal to tile-13's and tile-14's; GDS and whole sign-off (PASS: 28 passed); --release PASS (29 passed),47075,55.38,3.0,,10.4,0,0,21291
engine-31,2026-12-26,2c8ff03,engine,release run for 1.0 from an empty build (make signoff); engine-30's flow with the counters held at the east end of m_axis_tready's row; ECO second form (4 useful skew cells; 29 Vt swaps; 50 hold buffers); clock trim (18 swaps); GDS and whole sign-off (FAIL: electrical (slew 0.330 ns at 9 pins) and slack (setup -14.5 ps at SS at 4 endpoints into the BIST failure record)); clock report 585.0 ps and 89.7 ps; stagger 278.8 ps at FF; shift workload fails its result check,36363,,-14.5,,6.3,0,0,121761
tile-16,2026-12-26,f7b4414,tile,full rebuild after the macro hold change (make signoff from an empty build at 4d31b24 with later commits; runs/engine-32.rst); post-route Vt swaps (32 cells; views byte-equal); GDS and whole sign-off (FAIL: goals only; die 161.568 x 135.000 um against the frozen 162.000),46414,55.30,7.0,,6.2,0,0,21233
engine-32,2026-12-26,f7b4414,engine,full rebuild after the macro hold change; clock trim ahead of the ECO (17 swaps); ECO second form with the 5 ps setup target (1 useful skew cell; 31 Vt swaps; 2 clock pin buffers; 478 cells); one M6 short by u_tile2 cleared by the blocked reroute; GDS and whole sign-off (FAIL: levels and goals on the outline; slack and electrical only on stale pending rows); shift workload passes (0.721%); clock report 616.7 ps and 114.2 ps; stagger 232.2 ps at FF,37225,,2.0,,4.3,0,0,121517
tile-17,2026-12-27,93adc70,tile,full rebuild on the frozen outline with the BIST run reset fix (make signoff from an empty build); post-route Vt stage (0 setup swaps; 1 slew driver swap); GDS and whole sign-off (PASS: 28 passed),46762,55.30,13.3,,3.4,0,0,21291
engine-33,2026-12-27,93adc70,engine,full rebuild with tile-17; clock trim (14 swaps); ECO (3 useful skew cells; 44 Vt swaps; 3 clock pin driver copies; 58 cells; no router violation); GDS and whole sign-off (PASS: 29 passed); shift workload passes (0.739%); clock report 598.6 ps and 103.9 ps; stagger 245.6 ps at FF; flat timing setup -12.3 ps,37255,79.79,7.5,,6.3,0,0,121761
