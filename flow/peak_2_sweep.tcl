# Peak code ECO: the route's last sweep, in the scratch design of flow/peak_2_sweep.py
#
# Every signal net is regular and routed. The router is stepped by hand: one pass in its incremental
# mode, which routes no routed net and finds the markers, then passes that route again only the nets
# with a marker in their window, until no marker is left or the passes stop gaining. A plain detailed
# route spends its first three iterations in the incremental mode on a routed design (about ten minutes
# each at 13,572 routed nets in repair round 2) before it repairs anything.

source [file join [file dirname [info script]] common.tcl]

set sweep_start [clock seconds]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/peak_2_sweep.def
read_guides $build/peak_2_sweep.guide
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc minutes {} { format "%.1f" [expr {([clock seconds] - $::sweep_start) / 60.0}] }

detailed_route -single_step_dr -output_drc $build/peak_2_sweep_drc.rpt -verbose 1

# The router's cost figures: its route shape cost and marker cost
set shape_cost 8
set marker_cost 32

# The check pass: window 7 gcells, offset 0, incremental mode (3), guides followed
drt::step_dr 7 0 3 $shape_cost 0 $shape_cost 0.975 3 1
set markers [drt::detailed_route_num_drvs]
puts "PEAK: sweep: the check pass finds $markers markers in the router's view after [minutes] min"

# Repair passes in the router's marker mode (0), each with the window shifted by one more gcell, as its
# own schedule does from the fourth iteration on; stop once none is left or three passes gain nothing
set best $markers
set stalled 0
set passes 0
foreach offset {0 -1 -2 -3 -4 -5 -6 0 -1 -2 -3 -4} {
  if {$markers == 0 || $stalled >= 3} break
  drt::step_dr 7 $offset 8 $shape_cost $marker_cost $shape_cost 0.95 0 0
  incr passes
  set markers [drt::detailed_route_num_drvs]
  puts "PEAK: sweep: repair pass $passes (offset $offset) leaves $markers markers after [minutes] min"
  if {$markers < $best} {
    set best $markers
    set stalled 0
  } else {
    incr stalled
  }
}
drt::step_end
set markers [drt::detailed_route_num_drvs]

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
if {$unrouted} { fail "$unrouted nets have no wires after the sweep" }
puts "PEAK: sweep: $passes repair passes, $markers markers in the router's view, took [minutes] min"
write_def $build/peak_2_sweep_routed.def
