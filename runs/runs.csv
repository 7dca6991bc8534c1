run,date,commit,stage,cells,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
taps_trial,2026-12-25,037ca14,synthesis,46568,6284.5,,,,,,TAPS 6 chosen; 9 gave 55589 cells and 4 gave 40573
