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
second_pass_place,2026-12-26,fd13129,placement,56433,,-0.7,-1.5,,,,clock gates for the SRAMs and the upsampling stages; fixed outline at 55.5%; power at placement partial 54.3% idle 6.9% (estimated wires)
second_pass_cts,2026-12-26,244c18e,clock tree,63468,8231.9,-26.2,-251.7,8.6,,,port registers and SRAM gates hung on the tree; 434 port registers within 29.1 ps of the mean; 4893 hold buffers
second_pass_groute,2026-12-26,244c18e,global route,64075,8291.5,-42.6,-1031.8,7.8,0,,worst p8_reciprocal to p9_low in the normalization; SLVT 25.5%
second_pass_route,2026-12-26,4834137,finish,64075,8291.5,-10.5,-11.3,4.0,0,2,extracted; detailed route 1 h 44 min 49 iterations; ECO by flavor found nothing to swap (both paths SLVT)
second_pass_signoff,2026-12-26,4834137,sign-off,64075,8291.5,-35.5,-436.1,3.95,0,2,make signoff: 24 groups pass; port skew 32.1 ps passes; slack open (-35.5 ps); IR VDD 8.95% failed; 2 router markers open; partial power 55.5% (failed); idle 10.9%
second_pass_final_timing,2026-12-26,59a0980,finish,64075,8291.5,-35.5,-436.1,4.0,,,changed finish stage on the second pass's ECO database; constraints read after the parasitics and path reports one corner a session; equal to sign-off (-10.5 ps before)
second_pass_eco_rerun,2026-12-26,59a0980,ECO,64075,8291.5,-32.9,-324.3,4.0,,,changed ECO on the second pass's finish database; both corners in one session; 13 cells swapped and 27 misses left
scan_order_cts,2026-12-26,4060ae9,clock tree,59956,7976.5,-25.1,-135.6,8.4,,,chains stitched clock gate by clock gate (189 changes of gate against 3551); 1379 hold buffers against 4893; scan wire estimate 22618 um against 12377
eco_route_trial,2026-12-26,bd67093,ECO detailed route,64075,,,,,,2382,routing repair without a budget on the second pass's finish database; 22 cells resized and 37 nets unrouted; DRT-1231 in round 1 then 30.1 min for round 2's first iteration; stopped after 65 min
eco_stage,2026-12-26,036dfe4,ECO and final,64075,8291.5,-33.1,-331.4,4.0,0,2,make eco THREADS=4 on the second pass's finish database; SPEF read before the constraints (-32.9 ps before the ECO); routing repair stopped at its 30 min budget; cell leakage 187.9 to 160.8 uW at TT; SLVT 20.65%; sign-off slack -35.7 ps on 38 endpoints
closure_try_cts,2026-12-26,d528690,clock tree,58404,7874.2,-8.8,-41.2,7.3,,,first try; RTL before the ERROR clear change; 1092 hold buffers; clock drivers upsized to 74.7 ps on estimated wires
closure_try_groute,2026-12-26,d528690,global route,58815,7919.0,-49.6,-957.1,8.0,0,,first try; worst p8_reciprocal to p9_low with 84.5 ps of skew against the path; stopped for the RTL change
closure_a_synth,2026-12-26,5a5b5b0,synthesis,50060,6335.7,,,,,,54.2% over the L at the floorplan
closure_a_place,2026-12-26,5a5b5b0,placement,52777,,0.8,0.0,,,,
closure_a_cts,2026-12-26,5a5b5b0,clock tree,56134,7599.1,-13.5,-128.8,8.5,,,1307 hold buffers; 12 clock drivers upsized; port registers within 30 ps of the mean on estimated wires
closure_a_groute,2026-12-26,5a5b5b0,global route,56558,7648.5,-52.6,-1108.2,6.8,0,,-61.0 ps before repair; SLVT 25.3%
closure_a_route,2026-12-26,5a5b5b0,finish,56558,7648.5,-7.8,-35.2,-6.0,0,0,detailed route 1 h 33 min, 0 violations; extracted; 28 slew misses
closure_a_eco,2026-12-26,5f60bb1,ECO and final,56558,7648.5,-6.6,-13.1,-6.0,0,0,ECO_ROUTE_MINUTES=0; 29 cells faster; leakage 169.0 to 155.3 uW at TT; SLVT 22.5%
closure_a_signoff,2026-12-26,5f60bb1,sign-off,56558,7648.5,-6.6,-13.1,-5.99,0,0,22 groups pass; setup -6.6 ps on 5 ends; hold -6.0 ps (scan_in[0] into a synchronizer); port skew 64.6 ps; 28 slew misses; sdc driver on clock ports; IR 1.11% VDD 1.24% VSS; no router markers; power 30.83 mW
closure_b_groute_try,2026-12-26,c0beb9b,global route,56537,7634.2,-66.3,-3341.2,5.1,0,,repair swapped 15 tree cells to SLVT; ingest port registers 153 ps ahead of the reference register; run again with the tree's buffers held out of repair
closure_b_groute,2026-12-26,d4cbd96,global route,61681,8009.6,-59.0,-2754.0,12.1,0,,tree buffers held out of repair (1229); 20% slew and 20 ps hold margins cost 5144 cells; worst p8_reciprocal to p9_low again; detailed routing stopped before it finished
closure_c_groute,2026-12-26,1c3a25b,global route,61074,8091.2,-27.1,-420.1,5.2,0,,chain ends hung at the mean; hold margin 10 ps and 20 ps more on input ports' paths (114 buffers); fanout limit 40; worst p8_reciprocal to p9_low
closure_c_eco_first,2026-12-26,1c3a25b,ECO,61074,8091.2,6.4,0.0,3.6,0,0,finish -0.6 ps; leakage recovery left 33 slew misses up to 324.2 ps behind fanout buffers of 40 loads
closure_c_signoff_first,2026-12-26,c79db93,sign-off,61074,8091.2,6.4,0.0,3.63,0,0,28 groups pass; rtl fails on recent_events named [0][0] to [0][11] by synthesis; IR 2.19% VDD 2.29% VSS; power 31.94 mW; partial load 55.8%
closure_c_signoff,2026-12-26,9c85d11,sign-off,61074,8091.2,6.4,0.0,3.63,0,0,SIGNOFF PASS 29 groups; ECO names recent_events after the RTL; IR 2.19% VDD 2.29% VSS; power 31.94 mW; own check power-ratios fails (partial load 55.8%)
closure_c_release,2026-12-26,3cae5b8,sign-off --release,61074,8091.2,6.4,0.0,3.63,0,0,SIGNOFF PASS 30 groups including record against the committed runs/signoff.csv
closure_d_tree_power_trial,2026-12-26,c281f2e,tree (stopped),58558,7786.6,-194.7,-25058.8,-57.7,,,delay chains of BUFx2 after the tree builder: 169 of 455 port registers beyond 30 ps of the mean; stopped at the tree stage
closure_d_eco,2026-12-26,5dd4681,ECO,60958,8076.9,1.5,0.0,3.8,0,0,stages from an empty build folder; tree stage differs from run C's on equal inputs; finish -2.7 ps
closure_d_signoff,2026-12-27,1552b09,sign-off,60958,8076.9,1.5,0.0,3.84,0,0,SIGNOFF PASS 29 groups; every own check passes; partial load 48.5% over whole line periods; idle 11.6%; IR 2.22% VDD 2.32% VSS; power 31.94 mW
closure_d_release,2026-12-27,e398569,sign-off --release,60958,8076.9,1.5,0.0,3.84,0,0,SIGNOFF PASS 30 groups including record against the committed runs/signoff.csv; release 1.0
release_1_0_rebuild,2026-12-27,ec4961c,sign-off,61221,,7.6,,2.5,,,fresh clone and empty build folder; SIGNOFF FAIL rebuilt (588 Liberty entries at SS and 556 at FF); clock report 92.8 ps at port_clock_buffer_14/A; tree stage 60181 cells -21.4 ps; logs not kept
tree_repeat_old_1,2026-12-27,0b114af,tree,60114,7931.2,-23.8,-96.8,8.6,,,from closure run D's placement with step dumps; database equal to run D's; departs from run 2 at step 8 (gated groups hung)
tree_repeat_old_2,2026-12-27,0b114af,tree,60192,7938.7,-17.0,-80.4,8.6,,,same inputs as run 1 side by side; run C's figures
tree_repeat_new_1,2026-12-27,3c66de9,tree,60116,7931.6,-21.2,-159.1,6.7,,,name order; 20 step databases equal to run 2 through step 19
tree_repeat_new_2,2026-12-27,3c66de9,tree,60116,7931.6,-21.2,-159.1,6.7,,,step 20 (last legalization) differs in one cell's orientation (input13057)
release_1_0_1_a_place,2026-12-27,6761f5e,placement,56809,,-0.7,-1.4,,,,build A from an empty build folder; no mirroring
release_1_0_1_a_tree,2026-12-27,6761f5e,tree,60113,7928.5,-34.9,-76.8,9.9,,,gate that clocks only port groups at their centre; drivers sized to 65 ps after the moves
release_1_0_1_a_groute,2026-12-27,6761f5e,global route,61194,8104.9,-15.0,-72.9,9.5,0,,
release_1_0_1_a_route,2026-12-27,6761f5e,detailed route,61194,8104.9,-16.0,-39.2,-0.5,0,0,111 min side by side with build B; peak 21.0 GB
release_1_0_1_a_eco,2026-12-27,6761f5e,ECO,61194,8104.9,7.0,0.0,2.3,0,0,23 cells to a faster flavor
release_1_0_1_b,2026-12-27,6761f5e,ECO,61194,8104.9,7.0,0.0,2.3,0,0,build B from another empty folder; 46 of 46 files equal to build A (scripts/compare_builds.sh)
release_1_0_1_signoff,2026-12-27,1bbb6fa,sign-off,61194,8104.9,7.0,0.0,2.34,0,0,SIGNOFF PASS 29 groups on build A; IR 2.24% VDD 2.35% VSS; power 32.00 mW; clock-path slew 65.3 ps SS
release_1_0_1_release,2026-12-27,47ca161,sign-off --release,61194,8104.9,7.0,0.0,2.34,0,0,SIGNOFF PASS 30 groups including record 21 of 21; release 1.0.1
tree_1_1_trial_1,2026-12-27,862dd8a with an uncommitted tree stage,tree built (trial),58242,7730.1,-216.0,-7144.2,-38.0,,,first designed tree on release 1.0.1's placement; 304 delay cells; clock tree 0.561 mW idle 2.161 mW full at TT on estimated wires
tree_1_1_trial_2,2026-12-27,c9f3cc1,tree built (trial),58158,7727.8,-123.8,-3735.5,-40.3,,,ungated registers on the trunk while built; 189 delay cells; clock tree 0.587 mW idle 2.206 mW full
tree_1_1_build_1_cts,2026-12-27,06aa7fd,cts,59273,7824.7,-40.1,-96.1,10.0,,,first build of the designed tree; clock tree 0.559 mW idle 2.207 mW full at TT on estimated wires
tree_1_1_build_1_groute,2026-12-27,06aa7fd,groute,,,-21.8,-140.8,7.8,0,,after repair
tree_1_1_build_1_eco,2026-12-27,06aa7fd,eco,60311,7996.2,2.7,0.0,3.1,,0,route 0 violations; finish -0.2 ps
tree_1_1_build_1_signoff,2026-12-27,06aa7fd,sign-off,60311,7996.2,2.7,0.0,3.1,,,SIGNOFF FAIL: netlist readers stop on the drive buffers' names (fixed in f8451f7); views not committed; clock tree 0.696 mW idle 2.660 mW full on a renamed copy
release_1_1_a_cts,2026-12-27,4db4e3f,cts,59273,7824.7,-40.1,-96.1,10.0,,,build A of release 1.1 from an empty build folder; build B equal at every stage
release_1_1_a_groute,2026-12-27,4db4e3f,groute,60311,7996.2,-21.8,-140.8,7.8,0,,after repair
release_1_1_a_finish,2026-12-27,4db4e3f,finish,60311,7996.2,-2.1,-2.3,3.0,,0,route 0 violations in 76 min
release_1_1_a_eco_1,2026-12-27,4db4e3f,eco,60311,7996.2,-1.7,-1.7,3.0,,,gain_data[63] into the gate _92508_ -1.8 ps in signoff run --only timing
release_1_1_a_eco_2,2026-12-27,4fc2b54,eco,60311,7996.2,2.7,0.0,3.0,,,gate _92508_ on LVT (0a78eb8); port skew 47.6 ps at SS in sign-off against 47.05 ps; leakage -6.2%
release_1_1_a_eco_3,2026-12-27,6dead39,eco,60311,7996.2,2.7,0.0,3.0,,,gate _92508_ on LVT and its six last buffers a flavor slower; build B equal
release_1_1_a_signoff_record,2026-12-27,e64b084,sign-off,60311,7996.2,2.7,0.0,3.0,,0,SIGNOFF PASS (29 groups) with --record; SIGNOFF TARGET FAIL on the clock report's expected line (pix_clk named; fab_clk buffer weakened)
release_1_1_a_signoff,2026-12-27,70e273c,sign-off,60311,7996.2,2.7,0.0,3.0,,0,SIGNOFF PASS (30 groups) and SIGNOFF TARGET PASS; signoff run --release PASS; clock tree 0.696 mW idle 2.660 mW full at TT
release_1_1_c,2026-12-28,0046f2d,views,60311,7996.2,2.7,0.0,3.0,,0,fresh clone from an empty build folder under make gds views THREADS=8; compare_builds.sh against build A: 26 of 26 files equal
release_1_2_patch,2026-12-28,f4bbf44,eco patch,,,,,,,,66 changed points and 133 new registers; 517 cells added and 24 removed; extractor's ABC proof equivalent (7666 points)
release_1_2_apply,2026-12-28,f4bbf44,eco placement,60839,8078.4,2.7,0.0,3.0,,,552 cells added (20 hold buffers and 15 tree buffers among them); release 1.1 wires with new nets unwired; sign-off equiv fails on hreadyout and hresp
release_1_2_route_1,2026-12-28,f4bbf44,eco route,60839,8078.4,,,,,3173,803 changed nets routed with every other net fixed; 3173 markers after iteration 0 (40 min at 4 threads); stopped in iteration 1 at 2739
release_1_2_patch_2,2026-12-28,e042019,eco patch,,,,,,,,68 changed points (hreadyout and hresp found by the fixed proof) and 133 new registers; 516 cells; proof equivalent (7666 points)
release_1_2_apply_2,2026-12-28,e042019,eco placement,60847,8080.2,-3.7,-3.7,3.0,,,536 cells added and none removed (40 start cells left without load kept); new nets estimated; sign-off equiv rtl structure crossings frozen placement size pass
release_1_2_route_3,2026-12-28,e042019,eco route,60847,8080.2,-48.3,-283.9,-10.4,,891,scratch design with every kept net special; 2229 nets routed in 22.6 min at 8 threads with no marker in the router's view; check_drc 1579 markers of which 891 not in release 1.1's 758 (735 corner spacing)
release_1_2_swap_3,2026-12-28,e042019,eco final,60847,8080.2,0.4,0.0,-10.4,,891,123 flavor swaps; slew 0; hold misses on peak_commit[17] peak[10] peak[0] and p2_guide[3]; route to GDS 31.9 min
release_1_2_final_3,2026-12-28,e042019,eco sign-off,60847,8080.2,0.4,0.0,-10.4,,,signoff --only drc routing slack electrical placement frozen: drc M2.S.6 97 M3.S.6 257 M4.S.2 16 M5.S.2 2 on 59 of 294 windows; hold -10.4 ps FF on 4 endpoints; port_buffers 24 ports
release_1_2_apply_3,2026-12-28,7f58fc2,eco placement,60864,8081.4,2.2,0.0,3.0,,,553 cells added (17 port buffers) and none removed; no new logic cell loads an input port
release_1_2_final_4,2026-12-28,7f58fc2,eco final,60864,8081.4,0.7,0.0,-20.5,,902,route 2262 nets in 19.5 min; check_drc 1586 markers of which 902 not in release 1.1's (712 corner spacing); 114 flavor swaps; release 1.1 final to GDS 31.3 min
release_1_2_final_4_signoff,2026-12-28,7f58fc2,eco sign-off,60864,8081.4,0.7,0.0,-24.9,,,signoff --only drc slack electrical: electrical passes; hold -24.9 ps SS -20.5 ps FF on peak_commit[17] SI; drc M2.S.6 98 M3.S.6 273 M4.S.2 24 M5.S.2 4 on 59 of 294 windows
release_1_2_apply_4,2026-12-28,a14c689,eco placement,60893,8083.6,-20.9,-33.9,3.0,,,apply step times new and changed nets on estimated wires merged into release 1.1's SPEF; 582 cells added (20 hold pads to 8 ps) and none removed
release_1_2_final_5,2026-12-29,9183417,eco final,60893,8083.6,1.7,0.0,3.4,,165,scratch route 2320 nets in 28.2 min then four repair rounds (7316 2953 2733 1905 nets); check_drc markers beyond release 1.1's 954 then 228 213 144 165; 50 faster and 17 slower flavor swaps; 10226 nets routed by the ECO
release_1_2_final_5_signoff,2026-12-29,9183417,eco sign-off,60893,8083.6,1.7,0.0,3.4,,26,signoff --only slack electrical clocks routing drc: slack and electrical pass (setup +1.7 ps SS; hold +3.4 ps FF +5.8 ps SS); routing 83 markers; drc M2.S.6 4 M3.S.6 20 M5.S.2 2 on 59 of 294 windows; clock-pin slew 65.1 ps at TT on 8 new registers
release_1_2_final_6,2026-12-29,08781a5,eco final,60906,8085.0,6.3,0.0,4.0,,176,apply with twin leaf buffers (595 cells added); scratch route 2345 nets in 25.5 min; repair rounds at 0.4 0.4 2.0 um (7469 2698 10582 nets; round 3 63.6 min); check_drc markers beyond release 1.1's 937 then 284 258 176 (68 two-net against kept special wires); best round 3 kept; 61 flavor swaps; sign-off not run on this database
release_1_2_final_7,2026-12-29,8d4da0b,eco final,60906,8085.0,6.2,0.0,4.1,,203,release 1.1 from an empty folder (THREADS=8) then the ECO at THREADS=12; scratch route 2345 nets in 19.9 min; repair rounds at 0.4 2.0 um (7469 13572 nets; 39.4 and 69.5 min); check_drc markers beyond release 1.1's 937 then 284 203; 42 faster and 3 slower flavor swaps; sign-off: routing 78 markers and drc 36 on 59 of 294 windows fail; every other check passes
release_1_2_final_8,2026-12-30,5b50208,eco final,60906,8085.0,9.3,0.0,4.2,,0,sweep after the repair rounds of 8d4da0b (8 threads): 178 nets of 98 two-net check_drc markers rerouted; router markers 1860 then 497 6 0 in 50.8 min; check_drc two-net markers beyond release 1.1 98 to 5; 42 faster and 3 slower flavor swaps; signoff run PASS (routing and drc pass); peak clock report fails 117.2 ps at SS on eco_gate_3 buffers
release_1_2_final_9,2026-12-31,a8617ca,eco final,60906,8085.0,8.6,0.0,4.2,,0,release 1.1 and the ECO from an empty folder (release 1.1 THREADS=8; ECO route 12 then sweep 8); repair rounds 937 then 284 check_drc markers; sweep 178 nets of 98 markers; router markers 1860 then 497 6 0 in 52.4 min; swap stage slew rounds on the clock-path limit put eco_gate_3 on ICGx2 SLVT; 41 faster and 3 slower flavor swaps; signoff run PASS (30); peak clock report PASS (89.2 ps at SS); status-clear cover task times out
