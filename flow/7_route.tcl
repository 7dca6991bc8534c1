# Detailed routing of the globally routed database, on its guides

source [file join [file dirname [info script]] corners.tcl]

read_corner_views {slow fast}
read_db $build/7_groute.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
set_flow_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build/7_groute.guide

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
