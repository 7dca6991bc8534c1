# Global routing and repair on its wires

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/clock_align.tcl

read_corner_views {slow fast}
read_db $build/6_cts.odb
set_flow_rc
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Route globally, and stop on any overflow, which global_route reports as an error
if {[catch {global_route -congestion_report_file $build/7_route_congestion.rpt -verbose} message]} {
  fail "global route: $message"
}
read_constraints_on_wires {estimate_parasitics -global_routing}
unset_case_analysis [get_ports {scan_en test_mode}]
report_stage 7_global_route GLOBAL_ROUTE

# Keep repair off the clock tree. Input port paths carry the reference register's clock path, so
# setup repair swapped tree buffers to faster flavors, which moved the arrivals that the budgets and
# the hung port groups count on. Clock gates stay free, since repair_design stops on a buffer that
# it cannot put ahead of a dont_touch enable pin (RSZ-3006).
set clock_cells {}
foreach inst [concat [clock_drivers pix_clk] [clock_drivers fab_clk]] {
  if {![string match ICG* [[$inst getMaster] getName]]} { lappend clock_cells $inst }
}
foreach inst $clock_cells { $inst setDoNotTouch 1 }
puts "GLOBAL_ROUTE: [llength $clock_cells] clock tree cells held out of repair"

# Repair what the routed wires changed, then route the moved nets again. Leave margins for the
# extracted wires, on which closure run A read 28 pins above the 320 ps slew limit (up to 372 ps, a
# BUFx10 driving 98 loads) where the estimates here read none, and split nets of more than 40 loads.
global_route -start_incremental
set_max_fanout 40 [current_design]
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 50 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 50 -max_buffer_percent 20 -verbose

# Repair the hold misses that the setup margin left, where setup itself stays met, then the input
# ports' paths with 20 ps more
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose
repair_input_hold 20 10
read_constraints_on_wires {estimate_parasitics -global_routing}
unset_case_analysis [get_ports {scan_en test_mode}]
foreach inst $clock_cells { $inst setDoNotTouch 0 }
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $build/7_route_congestion_repair.rpt} message]} {
  fail "incremental global route: $message"
}

# Fill the rows with decap and filler of each threshold before detailed routing, since decap
# cells hold M1 shapes that routed wires would break spacing to
set fill_cells {}
foreach vt $vt_flavors {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_[dict get $vt_tags $vt]
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Repair antennas by the technology's rules, of which ASAP7 states none
repair_antennas -iterations 5
check_antennas -report_file $build/7_route_antennas.rpt

estimate_parasitics -global_routing
report_stage 7_groute ROUTE_REPAIRED
write_guides $build/7_groute.guide
save_stage 7_groute

