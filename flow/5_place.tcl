# Detailed placement and timing repair

source [file join [file dirname [info script]] common.tcl]

read_checkpoint 4_global
read_constraints
set_flow_rc
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Legalize, then repair setup at the slow corner
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# Report setup at the slow corner with derates and uncertainty
estimate_parasitics -placement
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/5_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_place_electrical.rpt
report_design_area

# Count the share of SLVT cells after repair
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "PLACE %d cells, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
puts [format "PLACE worst setup slack %.1f ps, TNS %.1f ps at the slow corner" \
  [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]

save_stage 5_place

# Draw the placement without the supply grid, which is dropped from this session only
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin } }
}
save_image -web -width 1600 $build/5_place.png
