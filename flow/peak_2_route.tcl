# Peak code ECO: route the nets whose pins changed, and no other

source [file join [file dirname [info script]] corners.tcl]

set route_start [clock seconds]
read_corner_views {slow fast}
read_db $build/peak_1_apply.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Read the nets that the apply step changed, and remove their old wires
set handle [open $build/peak_1_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
set changed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "changed net $name is not in the database" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend changed $net
}
puts "PEAK: [llength $changed] nets to route"

# Route them globally, with every other net's wires in place
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/peak_2_congestion.rpt

# Route them in detail
detailed_route -output_drc $build/peak_2_route_drc.rpt -verbose 1

proc markers {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
set unrouted 0
foreach net $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts [format "PEAK: %d routing markers, %d changed nets without wires, route took %.1f min" \
  [markers $build/peak_2_route_drc.rpt] $unrouted [expr {([clock seconds] - $route_start) / 60.0}]]
check_antennas -report_file $build/peak_2_antennas.rpt

save_stage peak_2_route
