# Global and detailed routing

source [file join [file dirname [info script]] corners.tcl]

read_corner_views {slow fast}
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
set_flow_rc
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Route globally, and stop on any overflow, which global_route reports as an error
if {[catch {global_route -congestion_report_file $build/7_route_congestion.rpt -verbose} message]} {
  fail "global route: $message"
}
estimate_parasitics -global_routing
report_stage 7_global_route GLOBAL_ROUTE

# Repair what the routed wires changed, then route the moved nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 50 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $build/7_route_congestion_repair.rpt} message]} {
  fail "incremental global route: $message"
}
global_connect

# Repair antennas by the technology's rules, of which ASAP7 states none
repair_antennas -iterations 5
check_antennas -report_file $build/7_route_antennas.rpt

estimate_parasitics -global_routing
report_stage 7_repaired ROUTE_REPAIRED
write_guides $build/7_route.guide
write_db $build/7_global_route.odb

# Route in detail on the signal layers set above, M2 to M7
detailed_route -output_drc $build/7_route_drc.rpt -output_maze $build/7_route_maze.log \
  -verbose 1
set violations 0
if {[file exists $build/7_route_drc.rpt]} {
  set handle [open $build/7_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "ROUTE $violations detailed route violations"
check_antennas -report_file $build/7_route_antennas.rpt

save_stage 7_route

# Draw the routed layout without the supply grid, which is dropped from this session only
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
save_image -web -width 1600 $build/7_route.png
