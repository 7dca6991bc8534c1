run,date,commit,stage,cells,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
taps_trial_1,2026-12-25,037ca14,synthesis,46568,6284.5,,,,,,first synthesis script; TAPS 6 nearest 50000
trial_netlist_first,2026-12-25,7d25a2e,placement,,,-105.9,-17155.9,,,,first synthesis script; TAPS 6
trial_netlist_taps6,2026-12-25,2a4a4d2,placement,59530,7175.9,-0.2,-0.2,,0,,delay-mapped synthesis; TAPS 6
taps_trial_2,2026-12-25,2a4a4d2,synthesis,52722,6615.4,,,,,,delay-mapped synthesis; TAPS 4 nearest; 57117 for 6 and 67806 for 9
trial_netlist_taps4,2026-12-25,7b41cd6,placement,57741,6650.5,-6.4,-11.4,,,,delay-mapped synthesis; TAPS 4; 54.0% over the L at the floorplan
first_route,2026-12-25,7b41cd6,global route,67195,8563.4,-101.5,-3378.1,5.5,0,,tree and repair at both corners; detailed route stopped at 70% of its first iteration (6066 violations open); input-port paths to gate enables fail
full_pass_place,2026-12-25,8c4cd5d,placement,52009,,-9.6,-18.7,,,,frozen RTL; hold repair with setup margin
full_pass_cts,2026-12-25,8c4cd5d,clock tree,59947,7866.3,-10.3,-81.9,-72.7,,,SRAM clock buffers; port registers up to +58.5 ps from the mean
full_pass_groute,2026-12-25,69d2531,global route,60976,7962.2,-43.0,-1159.8,7.3,0,,second hold pass without setup margin
full_pass_route,2026-12-26,69d2531,finish,60976,7962.2,-26.9,-116.7,2.6,0,2,extracted; detailed route 1 h 44 min; sign-off on this database: slack -27.3 ps, port skew 65.2 ps, 2 router markers
full_pass_signoff,2026-12-26,dca4992,sign-off (ECO=0),60976,7962.2,-27.3,-117.9,2.6,0,2,make signoff ECO=0: 25 groups pass; slack failed; port skew 65.2 ps and 2 router markers open; partial power 68.1%
