run,date,commit,stage,cells,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
taps_trial_1,2026-12-25,037ca14,synthesis,46568,6284.5,,,,,,first synthesis script; TAPS 6 nearest 50000
trial_netlist_first,2026-12-25,7d25a2e,placement,,,-105.9,-17155.9,,,,first synthesis script; TAPS 6
trial_netlist_taps6,2026-12-25,2a4a4d2,placement,59530,7175.9,-0.2,-0.2,,0,,delay-mapped synthesis; TAPS 6
taps_trial_2,2026-12-25,2a4a4d2,synthesis,52722,6615.4,,,,,,delay-mapped synthesis; TAPS 4 nearest; 57117 for 6 and 67806 for 9
trial_netlist_taps4,2026-12-25,7b41cd6,placement,57741,6650.5,-6.4,-11.4,,,,delay-mapped synthesis; TAPS 4; 54.0% over the L at the floorplan
first_route,2026-12-25,7b41cd6,global route,67195,8563.4,-101.5,-3378.1,5.5,0,,tree and repair at both corners; detailed route stopped at 70% of its first iteration (6066 violations open); input-port paths to gate enables fail
