# Peak code ECO: checks on the merged route

source [file join [file dirname [info script]] common.tcl]

set check_start [clock seconds]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "peak_2_route"}]
read_views
if {$stage eq "start"} {
  # Release 1.1's final database, whose markers the route's are compared with
  read_db $::env(ECO_START_DIR)/final.odb
} else {
  read_db $build/$stage.odb
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check the whole block's routing, since the route saw the kept wires only as obstructions
drt::check_drc -output_file $build/${stage}_check_drc.rpt
set handle [open $build/${stage}_check_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
check_antennas -report_file $build/${stage}_antennas.rpt
puts [format "PEAK: %d routing markers on %s, checks took %.1f min" $markers $stage \
  [expr {([clock seconds] - $check_start) / 60.0}]]
