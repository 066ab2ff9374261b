run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,core area um2,cells,notes
01_trial_synthesis,2026-12-22,a428e45,synthesis,+6 (estimate),0,,,,,33051,NUM_MAD 10; 9078 registers; 30827 cells at NUM_MAD 5
02_first_placement,2026-12-22,3e893e9,global placement,+0.1,0,-9.4 (ideal clocks),0,,28464,39663,utilization 54.2%; SLVT 5.5%; 12 chains of 756
