run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,core area um2,cells,notes
01_trial_synthesis,2026-12-22,a428e45,synthesis,+6 (estimate),0,,,,,33051,NUM_MAD 10; 9078 registers; 30827 cells at NUM_MAD 5
02_first_placement,2026-12-22,3e893e9,global placement,+0.1,0,-9.4 (ideal clocks),0,,28464,39663,utilization 54.2%; SLVT 5.5%; 12 chains of 756
03_sram_clocks,2026-12-22,35b9926+flow,clock tree,-155 / -49 (scan_in path),-155 / -49,+5.6,,,28464,46029 / 41706,SRAM clock pins on tree nets (5546 hold buffers) against own buffers with corrected feeds (1482); placement estimate
04_first_route,2026-12-22,35b9926+flow,GDS and sign-off,-36 (scan_in path),-36,+4.7,0,1951,28464,40840,first full pass; layer adjustment 0 (0.25 left 3923 tracks of overflow on M6); fails: structure slack slew port_buffers drc record
05_second_route,2026-12-22,35b9926+flow,GDS and sign-off,+2.8 (scan_in path),0,+8.5,0,0,28464,40114,grid stacks of four cut columns; port buffers; scan_en design rules; LVT tree; fails: structure record
06_first_signoff,2026-12-22,7db5d1f,GDS and sign-off (SIGNOFF PASS),+50.4,0,+3.8 (FF),0,0,28464,40231,make signoff; own checks pass; power 60.3 mW; IR 1.23 %
07_corridor,2026-12-22,ee409a4,GDS and sign-off (record only fails),+23.0,0,+10.3 (FF),0,0,28464,40454,frozen outline; sensor corridor; 4289 traced bit-slice registers fixed; hold margin 15 ps on global routes; placement estimate +12.4
08_release,2026-12-22,7228922,GDS and sign-off (SIGNOFF PASS under --release),+23.0,0,+10.3 (FF),0,0,28464,40454,make release from a clean clone; own checks and hand-off view checks pass and fail on their bad inputs; nothing pending
09_eco1,2026-12-23,a01d871,ECO on the routed 1.0 database and sign-off (SIGNOFF PASS with --record),+22.7,0,+10.3 (FF),0,0,28464,40886,ECO 1 error count clear; 703 cells added 271 removed 0 moved; 2051 nets rerouted; lock and frozen pass
10_release_1_1,2026-12-23,4a85abb,GDS ECO and sign-off of both levels (SIGNOFF PASS under --release),+22.7 (1.1) / +23.0 (1.0),0,+10.3 (FF),0,0,28464,40886,make release from a clean clone beside the locked limits; lock passes; own checks and bad inputs pass; mutants of changed lines 27 caught 5 listed
11_baseline_1g1,2026-12-23,4845fce,placement (1.1 RTL at 909 ps) and timing of the routed 1.0 database at 909 ps,-70.6 / -76.5 (routed 1.0),-634,+13.7 (ideal clocks),,,28464,39790,rebase stage 1 -31.6 (47 endpoints); lockup latch crossing -70.6; routed 1.0: ports -68.4 rebase -76.5 walker -53.8 fill address -26.0
12_rebase_trials_1g1,2026-12-23,b2f7a4c,placement (three forms of the 1.2 rebase at 909 ps),+29.3 (C) / -25.0 (B) / -123.7 (A),0 (C),+10.1 (ideal clocks),,,28464,40166,carry-save rebase dropped (A FAx1 chains; B +5085 cells at 57.09%); C keeps the 1.1 rebase with setup repair at placement
13_layout_1g1,2026-12-23,b2f7a4c,GDS and sign-off of pfu_1g1 (SIGNOFF PASS with --record),+42.4,0,+10.7 (FF),0,0,28464,41147,three layouts: view optimism on rvalid and tc_valid fixed by select counts; bit-slice tie rule; ECO driver resize for one slew; utilization 55.79%; SLVT 5.20%; 67.5 mW; IR 1.68%
14_release_1_2,2026-12-23,0f5b2bd,GDS and sign-off of all three levels (SIGNOFF PASS under --release),+42.4 (1.2) / +22.7 (1.1) / +23.0 (1.0),0,+10.7 (FF),0,0,28464,41147,make release from a clean clone beside the locked limits; lock and record pass; own checks and bad inputs pass; 1.0 DEF byte-identical; 102 minutes
15_eco2,2026-12-23,d4ac523,metal-only ECO on the routed 1.2 database and sign-off of pfu_1g1_eco2 (SIGNOFF PASS with --record),+23.3,0,+10.7 (FF),0,0,28464,41147,ECO 2 saturating error count; 10 spares of g10; 0 cells added removed resized or moved; 22 nets rerouted; masks V1-V6 and M2-M7; coverage 100/100; release run not made
16_eco2_held,2026-12-23,63a1c41,ECO 2 stage with the other wires held and sign-off of pfu_1g1_eco2 (SIGNOFF PASS with --record),+23.9,0,+10.7 (FF),0,0,28464,41147,detailed route of the 22 touched nets with M5 on top and 43435 nets held; masks V1-V4 and M2-M5; coverage 100/100; not a release run
17_release_1_3,2026-12-23,91b6106,make release from a clean clone: SIGNOFF PASS under --release for pfu pfu_eco1 pfu_1g1 and pfu_1g1_eco2,+23.9,0,+10.7 (FF),0,0,28464,41147,release 1.3; lock and record pass; 1.0 and 1.2 DEFs byte-identical; ECO 2 DEF equal to run 16; 183 min
18_compact_trials,2026-12-23,7060ec5,floorplan trials of pfu_compact to detailed route,+22.1 (trial 3 at global route),0,,0 (trial 3),0 (trial 3),21002,,columns in a 16 um strip stopped the bit-slice stage; east pins two tracks apart overflowed global route; 1.0's pitch beside the open rows routed clean
19_layout_compact,2026-12-23,1b1751c,layout of pfu_compact and its sign-off (SIGNOFF PASS with --record),+28.3,0,+8.7 (FF),0,0,21002,42012,die 21636.8 um2 (goal 22100); 73.06% of the core; 61.95 mW; drop 1.71%; wire 399172 um; coverage 100/100; not a release run
20_hit_latency,2026-12-24,c44b331,hit latency probe in the benches of releases 1.0 to 1.4 at NUM_MAD 10 and 5 and at 1.0 and 0.909 ns,,,,,,,,7 cycles from the tag read in every release and configuration; the 1.3 bench prints 8 (one cycle high); the 1.4 bench prints 7; the check fails on a bound of 6 and on a design with no hit
21_release_1_4,2026-12-24,1b1751c,make release from a clean clone: SIGNOFF PASS under --release for pfu pfu_eco1 pfu_1g1 pfu_1g1_eco2 and pfu_compact,+28.3 (compact),0,+8.7 (FF compact),0,0,21002 (compact),42012 (compact),release 1.4; three lanes side by side; 126.6 min; lock and record pass; 1.0 and 1.2 DEFs byte-identical; ECO 2 figures equal to record; compact DEF equal to run 19
22_lp_baseline,2026-12-24,17e872b,GDS of the 1.3 copy at 1.0 ns in the 1.1 outline and sign-off power alone,+28.8 (flow),0,+4.5 (flow),0,0,28464,42545,power baseline of release 1.5; 62.50 mW of which 23.61 mW standard cells; SRAM enable duties 0.772 0.738 0.196; not a release level
23_layout_lp,2026-12-24,705ce96,layout of pfu_lp and its sign-off (SIGNOFF PASS with --record),+31.9,0,+10.0 (FF),0,0,28464,41480,45.23 mW (goal 52.0); standard cells 16.15 mW (goal 21.0); 58 clock gates; drop 1.15%; abstract equal to 1.1's; coverage 100/100; own mutants 25 caught and one listed; not a release run
24_release_1_5,2026-12-24,9469754,make release from a clean clone: SIGNOFF PASS under --release for pfu pfu_eco1 pfu_1g1 pfu_1g1_eco2 pfu_compact and pfu_lp,+31.9 (lp),0,+10.0 (FF lp),0,0,28464 (lp),41480 (lp),release 1.5; nproc 15; layouts one at a time at 8 threads then four lanes of 3 threads; 136 min; lock and record pass; 1.0 1.2 ECO 2 and 1.4 DEFs byte-identical; 45.23 mW
25_layout_m8,2026-12-24,2a4db8b,layout of pfu_m8 and its sign-off (SIGNOFF PASS with --record),+55.6,0,+14.2 (FF),0,0,28464,39211,40.43 mW (goal 45.0); standard cells 15.66 mW (goal 17.0); 8 SRAMs; 1267 hold buffers; drop 1.01%; abstract equal to 1.1's; not a release run
26_release_1_6,2026-12-24,31d8c1a,make release from a clean clone: SIGNOFF PASS under --release for pfu pfu_eco1 pfu_1g1 pfu_1g1_eco2 pfu_compact pfu_lp and pfu_m8,+55.6 (m8),0,+14.2 (FF m8),0,0,28464 (m8),39211 (m8),release 1.6; nproc 15; layouts one at a time at 8 threads then five lanes of 3 threads; 145 min; lock and record pass; 1.0 1.2 ECO 2 1.4 and 1.5 DEFs byte-identical; 1.6 DEF equal to run 25; 40.43 mW
27_layout_1_7,2026-12-25,94fc8e2,layout of pfu_m8 with the reset fixes and its sign-off (--record: every check but sdc passed; sdc passed alone after the hresetn budget was added at 131052d),+36.8,0,+14.3 (FF),0,0,28464,39269,release 1.7 on the build; 40.41 mW (goal 45.0); standard cells 15.63 mW (goal 17.0); hresetn hold +35.7 ps at FF (flow timing); 1360 hold buffers; drop 1.00%; abstract equal to 1.1's; not a release run
28_release_1_7,2026-12-25,131052d,make release from a clean clone: SIGNOFF PASS under --release for pfu pfu_eco1 pfu_1g1 pfu_1g1_eco2 pfu_compact pfu_lp and pfu_m8 (release 1.7),+36.8 (m8),0,+14.3 (FF m8),0,0,28464 (m8),39269 (m8),release 1.7; nproc 15; layouts one at a time at 8 threads then five lanes of 3 threads; 130 min; lock and record pass; 1.0 1.2 ECO 2 1.4 1.5 and 1.7 DEFs byte-identical; 40.41 mW
