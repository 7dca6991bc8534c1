# Peak code ECO: route the scratch design

source [file join [file dirname [info script]] common.tcl]

set route_start [clock seconds]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/peak_2_scratch.def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Route the ECO's nets around the special ones
global_route -congestion_report_file $build/peak_2_congestion.rpt
puts [format "PEAK: global route took %.1f min" [expr {([clock seconds] - $route_start) / 60.0}]]
detailed_route -output_drc $build/peak_2_route_drc.rpt -verbose 1

proc markers {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  incr routed
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts [format "PEAK: %d nets routed, %d routing markers, %d nets without wires, route took %.1f min" \
  $routed [markers $build/peak_2_route_drc.rpt] $unrouted [expr {([clock seconds] - $route_start) / 60.0}]]
write_db $build/peak_2_scratch.odb
