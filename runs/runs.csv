run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
tile_engine_01,2026-12-23,tile_engine,signoff,56.4,0.0,10.4,,0,2373.9,c3ceb7c-dirty,first routed engine; clock pin slew 108 ps at TT on the SRAM leaves; reserved sym_data bits unread
tile_engine_02,2026-12-23,tile_engine,signoff,48.8,0.0,9.0,722,0,2349.3,c3ceb7c-dirty,SRAM leaves on BUFx12f and reserved bits allowed; all checks pass but record
tile_engine_00a,2026-12-23,tile_engine,place,-36.2,-86.2,,,,1728.2,ccb1fe3,first placement; raw flag into the offset adders
tile_engine_00b,2026-12-23,tile_engine,place,7.6,0.0,,,,1728.2,aa28a32,offsets decoded a stage earlier
leiria_ec_00,2026-12-23,leiria_ec,place,61.5,0.0,,,,,eccb15b,first top placement on placed engine views
leiria_ec_01,2026-12-23,leiria_ec,grt,95.2,0.0,10.6,4581,,,eccb15b-dirty,M9 under the bump columns; flow repair on global routes inserted 71459 buffers and legalization failed; limits now mended on placement estimates
leiria_ec_02,2026-12-23,leiria_ec,route,113.4,0.0,11.1,4934,0,4106.2,eccb15b-dirty,upper staging SRAMs 0.96 um clear of the lower ones; two M4 spacing markers gone
leiria_ec_03,2026-12-23,leiria_ec,signoff,118.5,0.0,11.2,,0,3990.0,eccb15b-dirty,first whole sign-off; reserved inputs unread; test_mode slew 334 ps; two SRAMs on one clock leaf; drop 5.09%
leiria_ec_04,2026-12-23,leiria_ec,signoff,55.6,0.0,7.7,6598,0,4343.4,2c60c67-dirty,M7 straps at 2.16 um and M8 at 2.0/6 um; drop 2.31%; 2 pins over 320 ps after detailed routing
leiria_ec_05,2026-12-23,leiria_ec,signoff,58.4,0.0,9.3,8313,0,4450.9,99fb7ef-dirty,M8 in 0.48 um straps (drop 2.02%); slow nets buffered on extracted routes; 3 scan_en pins at 320.6 ps; all else passes but record
tile_engine_03,2026-12-23,tile_engine,signoff,48.8,0.0,9.0,,0,2349.3,5b6bb4d,outline frozen; recorded; SIGNOFF PASS
leiria_ec_06,2026-12-23,leiria_ec,signoff,62.8,0.0,9.3,,0,4236.9,1bae492,layout constraints imported with scan_en free; recorded; SIGNOFF PASS
tile_engine_04,2026-12-23,tile_engine,signoff,55.2,0.0,2.0,0,0,2235.2,39f5ad8,clean clone; hold aim 3 ps and missed-only repair (698 hold buffers); M6 straps at 10.8 um; SIGNOFF PASS
leiria_ec_07,2026-12-23,leiria_ec,signoff,115.2,0.0,-1.5,120,0,4010.5,39f5ad8,clean clone; 1613 hold buffers; fails sdc (hresetn budget) slack (m_axis_tready hold) and ir (2.54% with engine M6 at 10.8 um); flat hold -11.9 ps
tile_engine_05,2026-12-23,tile_engine,signoff,27.5,0.0,1.8,6,0,2283.3,cb88242,clean clone; M6 straps back at 5.4 um; inputs' hold timed 8 ps early in the layout; 1018 hold buffers; recorded; SIGNOFF PASS
leiria_ec_08,2026-12-23,leiria_ec,signoff,7.7,0.0,5.9,36,0,4055.3,cb88242,clean clone; hold aim 8 ps and repair on extracted routes; 1995 hold buffers; drop 2.07%; flat +16.3/+1.8 ps; idle 14.59%; recorded; SIGNOFF PASS
tile_engine_eco_00,2026-12-23,tile_engine,eco,27.6,0.0,1.8,,0,2283.3,5dda410,disable_cdf_update on the frozen engine of tile_engine_05 with 5 spares and no new cell; equivalence proved; recorded; SIGNOFF PASS
leiria_ec_eco_00,2026-12-24,leiria_ec,eco,7.8,0.0,5.9,,0,4056.1,3e64c37,disable_cdf_update on the frozen top of leiria_ec_08 with 13 spares and 5 new buffers (one for the frame's copy and four for the engines' sym_data[21]); on the ECO engines; recorded; SIGNOFF PASS
tile_engine_06,2026-12-24,tile_engine,release,27.5,0.0,1.8,6,0,2283.3,a970ea7,release 1.0 from a clean clone; repeats tile_engine_05; SIGNOFF PASS under --release
leiria_ec_10,2026-12-24,leiria_ec,release,7.7,0.0,5.9,36,0,4055.3,a970ea7,release 1.0 from a clean clone; repeats leiria_ec_08; all own checks and equivalence proofs pass on frozen and ECO layouts; SIGNOFF PASS under --release
tile_engine_eco_01,2026-12-24,tile_engine,release,27.6,0.0,1.8,,0,2283.3,a970ea7,release 1.0; ECO engine repeats tile_engine_eco_00; SIGNOFF PASS under --release
leiria_ec_eco_01,2026-12-24,leiria_ec,release,7.8,0.0,5.9,,0,4056.1,a970ea7,release 1.0; ECO top on the ECO engines repeats leiria_ec_eco_00; idle 14.59%; SIGNOFF PASS under --release
leiria_ec_11,2026-12-24,leiria_ec,breakdown,,,,,,,a970ea7,power and clock breakdown of release 1.0's ECO database; 9/10 of idle standard-cell power on the top's ungated leaves; the eight top SRAMs clocked while idle
tile_engine_07,2026-12-24,tile_engine,signoff,39.3,0.0,1.1,6,0,2227.6,e137544,input hold from the top's launch (15 ps, rst_n 10 ps) and HB delay cells in hold repair; 343 hold buffers; recorded; SIGNOFF PASS
leiria_ec_12,2026-12-24,leiria_ec,signoff,14.3,0.0,3.4,10,0,3883.6,e137544,register gates on core-reset enables, SRAM clock gates, engine gates held at the root, HB delay cells and 4/5 ps hold aim, pins fixed at release 1.0's positions; 703 hold buffers; block 198.5 mW; recorded; SIGNOFF PASS (a first build with placed pins gave +64.7 ps and failed lef-check)
tile_engine_eco_02,2026-12-24,tile_engine,eco,39.3,0.0,1.2,,0,2227.6,e137544,disable_cdf_update on the frozen engine of tile_engine_07 with no new cell; recorded; SIGNOFF PASS
leiria_ec_eco_02,2026-12-24,leiria_ec,eco,15.1,0.0,3.4,,0,3884.7,e137544,disable_cdf_update on the frozen top of leiria_ec_12 with 10 spares, two copied load gates and six buffers; recorded; SIGNOFF PASS
tile_engine_08,2026-12-24,tile_engine,release,39.3,0.0,1.1,6,0,2227.6,13a3bdc,release 1.1 from a clean clone; repeats tile_engine_07; SIGNOFF PASS under --release
leiria_ec_13,2026-12-24,leiria_ec,release,14.3,0.0,3.4,10,0,3883.6,13a3bdc,release 1.1 from a clean clone; repeats leiria_ec_12; all 17 own checks pass on frozen and ECO layouts; SIGNOFF PASS under --release; mutants of the arbiter pointer and the flush constant survive
tile_engine_eco_03,2026-12-24,tile_engine,release,39.3,0.0,1.2,,0,2227.6,13a3bdc,release 1.1; ECO engine repeats tile_engine_eco_02; SIGNOFF PASS under --release
leiria_ec_eco_03,2026-12-24,leiria_ec,release,15.1,0.0,3.4,,0,3884.7,13a3bdc,release 1.1; ECO top repeats leiria_ec_eco_02; idle 11.68%; SIGNOFF PASS under --release
tile_engine_09,2026-12-24,tile_engine,partial,42.4,0.0,2.2,,,2272.9,8bce638,first engine built at 909 ps; timing groups only; +128.5 ps at 1005 ps and +42.4 ps at 909 ps; 368 hold buffers; bench 550.06 Msym/s at 909 ps
leiria_ec_14,2026-12-24,leiria_ec,partial,41.4,0.0,2.0,,,4146.8,8bce638,first top built at 909 ps; timing groups only; +90.4 ps at 1005 ps and +41.4 ps at 909 ps; 1152 hold buffers over the 1000 of release 1.1
leiria_ec_15,2026-12-24,leiria_ec,route,19.3,0.0,4.7,,,,f4af0dc,clock-tree trials A to F at 909 ps from the flow's extraction; E kept: port buffer and a cell after each engine gate; 908 hold buffers
tile_engine_10,2026-12-24,tile_engine,signoff,128.5,0.0,2.2,4,0,2231.4,eb7ad17,recorded at 995 MHz on the layout built for 909 ps; SIGNOFF PASS
tile_engine_1100_01,2026-12-24,tile_engine,signoff,42.4,0.0,2.2,4,0,2231.4,eb7ad17,recorded at 1.1 GHz; bench 550.06 Msym/s; drop 0.60%; SIGNOFF PASS
leiria_ec_16,2026-12-24,leiria_ec,signoff,71.7,0.0,2.3,20,0,4108.4,eb7ad17,recorded at 995 MHz; 908 hold buffers; idle 12.003% over the 12% aim; SIGNOFF PASS
leiria_ec_1100_01,2026-12-24,leiria_ec,signoff,22.7,0.0,2.3,20,0,4108.4,eb7ad17,recorded at 1.1 GHz; bench 2200.22 Msym/s; drop 2.18%; idle 11.95%; SIGNOFF PASS
tile_engine_eco_04,2026-12-24,tile_engine,eco,74.8,0.0,2.2,,0,2232.2,3f9b623,engine ECO on the 2.0 layout; 6 buffers added by repair; SIGNOFF PASS at 995 MHz
tile_engine_eco_1100_01,2026-12-24,tile_engine,eco,36.8,0.0,2.2,,0,2232.2,3f9b623,engine ECO on the 2.0 layout; SIGNOFF PASS at 1.1 GHz; the top's ECO script stops on the 909 ps netlist (open)
leiria_ec_eco_04,2026-12-24,leiria_ec,eco,72.1,0.0,2.3,,0,4109.1,ef4b061,top ECO on the 2.0 layout after the script's fix; 5 new cells; SIGNOFF PASS at 995 MHz; leiria_ec_eco_1100 unfinished
leiria_ec_17,2026-12-25,leiria_ec,route,53.3,0.0,5.1,,,,cd1a8db,clock-gating bound trials at 995 MHz with the engine's new minimum input delays; 16 bits kept: 348 top gates; idle 10.28%; 940 hold buffers
tile_engine_11,2026-12-25,tile_engine,signoff,142.9,0.0,2.9,2,0,2245.1,adebb8e,recorded at 995 MHz; engine minimum input delays 3 and 5 ps; 439 hold buffers; SIGNOFF PASS
tile_engine_1100_02,2026-12-25,tile_engine,signoff,64.9,0.0,2.9,2,0,2245.1,adebb8e,recorded at 1.1 GHz; bench 550.06 Msym/s; drop 0.60%; SIGNOFF PASS
leiria_ec_18,2026-12-25,leiria_ec,signoff,101.9,0.0,3.4,5,0,3812.8,adebb8e,recorded at 995 MHz; gating bound 16 bits; idle 10.32%; 940 hold buffers; SIGNOFF PASS
leiria_ec_1100_02,2026-12-25,leiria_ec,signoff,52.9,0.0,3.4,5,0,3812.8,adebb8e,recorded at 1.1 GHz; bench 2200.22 Msym/s; drop 2.18%; idle 10.25%; SIGNOFF PASS
tile_engine_eco_05,2026-12-25,tile_engine,eco,75.1,0.0,2.9,,0,2246.0,adebb8e,engine ECO on the recorded layout; 10 new cells; SIGNOFF PASS at 995 MHz
tile_engine_eco_1100_02,2026-12-25,tile_engine,eco,37.1,0.0,2.9,,0,2246.0,adebb8e,engine ECO on the recorded layout; SIGNOFF PASS at 1.1 GHz
leiria_ec_eco_05,2026-12-25,leiria_ec,eco,100.5,0.0,3.4,,0,3813.0,adebb8e,top ECO on the recorded layout; 2 new cells; idle 10.31%; SIGNOFF PASS at 995 MHz
leiria_ec_eco_1100_01,2026-12-25,leiria_ec,eco,51.5,0.0,3.4,,0,3813.0,adebb8e,top ECO on the recorded layout; SIGNOFF PASS at 1.1 GHz
tile_engine_12,2026-12-25,tile_engine,release,142.9,0.0,2.9,2,0,2245.1,df6587e,release 2.0 at 995 MHz; repeats tile_engine_11; SIGNOFF PASS under --release
tile_engine_1100_03,2026-12-25,tile_engine,release,64.9,0.0,2.9,2,0,2245.1,df6587e,release 2.0 at 1.1 GHz; repeats tile_engine_1100_02; SIGNOFF PASS under --release
leiria_ec_19,2026-12-25,leiria_ec,release,101.9,0.0,3.4,5,0,3812.8,df6587e,release 2.0 at 995 MHz; repeats leiria_ec_18; idle 10.32%; SIGNOFF PASS under --release
leiria_ec_1100_03,2026-12-25,leiria_ec,release,52.9,0.0,3.4,5,0,3812.8,df6587e,release 2.0 at 1.1 GHz; repeats leiria_ec_1100_02; idle 10.25%; SIGNOFF PASS under --release
tile_engine_eco_06,2026-12-25,tile_engine,release,75.1,0.0,2.9,,0,2246.0,df6587e,release 2.0; ECO engine at 995 MHz repeats tile_engine_eco_05; SIGNOFF PASS under --release
tile_engine_eco_1100_03,2026-12-25,tile_engine,release,37.1,0.0,2.9,,0,2246.0,df6587e,release 2.0; ECO engine at 1.1 GHz repeats tile_engine_eco_1100_02; SIGNOFF PASS under --release
leiria_ec_eco_06,2026-12-25,leiria_ec,release,100.5,0.0,3.4,,0,3813.0,df6587e,release 2.0; ECO top at 995 MHz repeats leiria_ec_eco_05; idle 10.31%; SIGNOFF PASS under --release
leiria_ec_eco_1100_02,2026-12-25,leiria_ec,release,51.5,0.0,3.4,,0,3813.0,df6587e,release 2.0; ECO top at 1.1 GHz repeats leiria_ec_eco_1100_01; SIGNOFF PASS under --release
tile_engine_13,2026-12-25,tile_engine,signoff,120.2,0.0,1.9,3,0,2278.3,63f9198,release 2.1 record; spare modules in the free sites; M5 straps every 2.7 um; drop 0.28%; 501 hold buffers; SIGNOFF PASS
tile_engine_1100_04,2026-12-25,tile_engine,signoff,31.8,0.0,1.9,3,0,2278.3,63f9198,release 2.1 record at 1.1 GHz; drop 0.31%; SIGNOFF PASS
leiria_ec_21,2026-12-25,leiria_ec,signoff,71.3,0.0,3.0,15,0,3919.4,63f9198,release 2.1 record; 57 spare modules; 574 hold buffers; idle 10.37%; drop 1.97%; SIGNOFF PASS
leiria_ec_1100_04,2026-12-25,leiria_ec,signoff,22.3,0.0,3.0,15,0,3919.4,63f9198,release 2.1 record at 1.1 GHz; idle 10.32%; drop 2.18%; SIGNOFF PASS
tile_engine_eco_07,2026-12-25,tile_engine,signoff,121.2,0.0,1.8,,0,2278.3,63f9198,release 2.1 metal-only ECO; 5 spares; 0 cells added, removed, resized or moved; 10 masks; SIGNOFF PASS
tile_engine_eco_1100_04,2026-12-25,tile_engine,signoff,31.8,0.0,1.8,,0,2278.3,63f9198,release 2.1 metal-only ECO at 1.1 GHz; SIGNOFF PASS
leiria_ec_eco_07,2026-12-25,leiria_ec,signoff,72.4,0.0,3.0,,0,3919.4,63f9198,release 2.1 metal-only ECO; 15 spares; 0 cells added, removed, resized or moved; 12 masks; SIGNOFF PASS
leiria_ec_eco_1100_03,2026-12-25,leiria_ec,signoff,23.4,0.0,3.0,,0,3919.4,63f9198,release 2.1 metal-only ECO at 1.1 GHz; SIGNOFF PASS
tile_engine_14,2026-12-25,tile_engine,signoff,120.2,0.0,1.9,3,0,2278.3,d4bcd70,release 2.2 record; release 2.1's layout rebuilt unchanged; views written with the derates; 501 hold buffers; SIGNOFF PASS
tile_engine_1100_05,2026-12-25,tile_engine,signoff,31.8,0.0,1.9,3,0,2278.3,d4bcd70,release 2.2 record at 1.1 GHz; drop 0.31%; SIGNOFF PASS
leiria_ec_22,2026-12-25,leiria_ec,signoff,70.5,0.0,2.7,5,0,4001.0,d4bcd70,release 2.2 record; answer registers out of rst_n; engine views with OCV on their check arcs; 822 hold buffers; idle 10.28%; drop 1.97%; SIGNOFF PASS
leiria_ec_1100_05,2026-12-25,leiria_ec,signoff,21.5,0.0,2.7,5,0,4001.0,d4bcd70,release 2.2 record at 1.1 GHz; idle 10.22%; drop 2.18%; SIGNOFF PASS
tile_engine_eco_08,2026-12-25,tile_engine,signoff,121.2,0.0,1.8,,0,2278.3,d4bcd70,release 2.2 metal-only ECO (as 2.1); 0 cells added, removed, resized or moved; SIGNOFF PASS
tile_engine_eco_1100_05,2026-12-25,tile_engine,signoff,31.8,0.0,1.8,,0,2278.3,d4bcd70,release 2.2 metal-only ECO at 1.1 GHz; SIGNOFF PASS
leiria_ec_eco_08,2026-12-25,leiria_ec,signoff,69.5,0.0,2.7,,0,4001.0,d4bcd70,release 2.2 metal-only ECO on the new top; 14 spares; 0 cells added, removed, resized or moved; SIGNOFF PASS
leiria_ec_eco_1100_04,2026-12-25,leiria_ec,signoff,20.5,0.0,2.7,,0,4001.0,d4bcd70,release 2.2 metal-only ECO at 1.1 GHz; SIGNOFF PASS
tile_engine_15,2026-12-26,tile_engine,signoff,120.2,0.0,1.9,3,0,2278.3,69c771f,release 2.2 release run; SIGNOFF PASS under the release bars
tile_engine_1100_06,2026-12-26,tile_engine,signoff,31.8,0.0,1.9,3,0,2278.3,69c771f,release 2.2 release run at 1.1 GHz; SIGNOFF PASS
leiria_ec_23,2026-12-26,leiria_ec,signoff,70.5,0.0,2.7,5,0,4001.0,69c771f,release 2.2 release run; same slacks and area as leiria_ec_22; SIGNOFF PASS
leiria_ec_1100_06,2026-12-26,leiria_ec,signoff,21.5,0.0,2.7,5,0,4001.0,69c771f,release 2.2 release run at 1.1 GHz; SIGNOFF PASS
tile_engine_eco_09,2026-12-26,tile_engine,signoff,121.2,0.0,1.8,,0,2278.3,69c771f,release 2.2 release run of the ECO; SIGNOFF PASS
tile_engine_eco_1100_06,2026-12-26,tile_engine,signoff,31.8,0.0,1.8,,0,2278.3,69c771f,release 2.2 release run of the ECO at 1.1 GHz; SIGNOFF PASS
leiria_ec_eco_09,2026-12-26,leiria_ec,signoff,69.5,0.0,2.7,,0,4001.0,69c771f,release 2.2 release run of the ECO; SIGNOFF PASS
leiria_ec_eco_1100_05,2026-12-26,leiria_ec,signoff,20.5,0.0,2.7,,0,4001.0,69c771f,release 2.2 release run of the ECO at 1.1 GHz; SIGNOFF PASS
