# Clock tree and timing repair

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/clock_align.tcl

read_corner_views {slow fast}
read_db $build/5_place.odb
read_constraints
set_flow_rc
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Estimate clock wires on M5, where the tree is routed, in place of the platform's average of all layers
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off their nets, so that the tree builder does not give the macros a tree of their own
set macro_clocks {}
foreach inst [macro_insts] {
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  dict set macro_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "CTS: [dict size $macro_clocks] SRAM clock pins held off the tree"

# Build both trees, with delay buffers that bring gated branches to the latency of the free ones
set clock_buffers [list BUFx4_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag BUFx12_ASAP7_75t_$primary_tag]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_$primary_tag \
  -sink_clustering_enable -repair_clock_nets

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM clock pin, through a buffer of its own beside the pin, on a nearby tree net that arrives
# ahead of the registers' mean. The early clock gives the read path, the longest from each macro, some of the
# cycle, and its inputs hold. The buffer keeps the pin's 25 fF off the tree wire, whose slew would break the limit.
set sram_lead_ps 80
set sram_buffer_ps 20
set sram_buffer BUFx12_ASAP7_75t_$primary_tag
set reach_um 40
set mean [mean_clock_arrival pix_clk slow]
dict for {name net_name} $macro_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [center $pin] pin_x pin_y
  set target [expr {$mean - $sram_lead_ps - $sram_buffer_ps}]
  set best ""
  set best_cost 1e12
  foreach net [tree_nets $net_name] {
    set driver [net_driver_pin $net]
    if {$driver eq ""} continue
    lassign [center $driver] x y
    set distance [expr {hypot($x - $pin_x, $y - $pin_y) / $dbu}]
    set arrival [pin_arrival $driver]
    if {$arrival eq ""} continue
    set cost [expr {abs($arrival - $target) + ($distance > $reach_um ? 1000 + $distance : 0)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} { fail "no tree net below $net_name for $name" }
  $pin connect $best
  puts [format "CTS: %s clock on %s, driver %.1f um away at %.1f ps, register mean %.1f ps" \
    $name [$best getName] $best_distance $best_arrival $mean]
}
estimate_parasitics -placement
dict for {name net_name} $macro_clocks {
  lassign [center [[$block findInst $name] findITerm clk]] pin_x pin_y
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/clk] \
    -location [list [expr {($pin_x - 3 * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
}

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints

# Report the registers behind the ports against their clock's mean arrival, which the port budgets count from
estimate_parasitics -placement
set block_ports [lmap bterm [$block getBTerms] {$bterm getName}]
proc ports_matching {names patterns} {
  set found {}
  foreach pattern $patterns { lappend found {*}[lsearch -all -inline -glob $names $pattern] }
  return $found
}
report_port_registers pix_clk [ports_matching $block_ports {pix_in_* gain_valid gain_data* stress_ready pix_rst_n}] \
  [ports_matching $block_ports {pix_out_* gain_ready stress_valid stress_data*}] 30
report_port_registers fab_clk [ports_matching $block_ports {h* fab_rst_n}] [ports_matching $block_ports {h*}] 30

# Free the test inputs, so that shift paths get hold repair too
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
report_stage 6_cts_built CTS_BUILT

# Legalize the tree, then repair setup, with both corners in the session so that hold repair keeps setup
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 50 -verbose
detailed_placement
estimate_parasitics -placement

# Repair hold with margin for flat timing, and the SRAM pins' 50 ps of hold at every corner
repair_timing -hold -hold_margin 10 -setup_margin 50 -max_buffer_percent 20 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 6_cts CTS
save_stage 6_cts
