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

dump_step 6_cts read
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the clock pins of the SRAMs' clock gates off their nets, so that the tree builder neither
# gives the macros a tree of their own nor balances the gates with the registers
set macro_gates {}
foreach inst [macro_insts] {
  set driver [net_driver_pin [[$inst findITerm clk] getNet]]
  if {$driver eq "" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    fail "no clock gate drives [$inst getName]"
  }
  set pin [[$driver getInst] findITerm CLK]
  dict set macro_gates [$inst getName] [list [[$driver getInst] getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "CTS: [dict size $macro_gates] SRAM clock gates held off the tree"
dump_step 6_cts srams_off

# Take the ungated registers behind the pixel ports off the clock as well. The tree builder puts them
# at the end of the delay chains that match the gated branches, well after the registers' mean.
set block_ports [lmap bterm [$block getBTerms] {$bterm getName}]
proc ports_matching {names patterns} {
  set found {}
  foreach pattern $patterns { lappend found {*}[lsearch -all -inline -glob $names $pattern] }
  return $found
}
set pix_ports_in [ports_matching $block_ports {pix_in_* gain_valid gain_data* stress_ready pix_rst_n}]
set pix_ports_out [ports_matching $block_ports {pix_out_* gain_ready stress_valid stress_data*}]

# Hang the pixel chains' first and last flops with the port registers too. Stitched by clock gate, a
# chain can start on a flop deep in a delayed branch, whose arrival the scan input's budget does not
# follow (65 ps after the mean and a hold miss at FF in the closure run).
foreach chain {0 1 2 3 4 5} {
  lappend pix_ports_in "scan_in\[$chain\]"
  lappend pix_ports_out "scan_out\[$chain\]"
}
set pix_net [[$block findBTerm pix_clk] getNet]
set port_clock_pins {}
set gated_port_pins {}
foreach inst [by_name [concat [port_registers $pix_ports_in in] [port_registers $pix_ports_out out]]] {
  set iterm [clock_iterm $inst]
  if {$iterm eq "" || [$iterm getNet] eq "NULL" || [regexp {^ICG} [[$inst getMaster] getName]]} continue
  if {[$iterm getNet] eq $pix_net} {
    lappend port_clock_pins $iterm
  } else {
    set driver [net_driver_pin [$iterm getNet]]
    if {$driver eq "" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} continue
    dict lappend gated_port_pins [[$driver getInst] getName] $iterm
  }
  $iterm disconnect
}
puts "CTS: [llength $port_clock_pins] ungated pixel port registers held off the tree"
puts "CTS: [llength [concat {*}[dict values $gated_port_pins]]] gated pixel port registers under [dict size $gated_port_pins] gates held off it"
dump_step 6_cts ports_off

# Build both trees, with delay buffers that bring gated branches to the latency of the free ones
set clock_buffers [list BUFx4_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag BUFx12_ASAP7_75t_$primary_tag]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_$primary_tag \
  -sink_clustering_enable -repair_clock_nets
dump_step 6_cts tree

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Drive each clock port's net from a buffer at its pin, and put a repeater halfway to any load more
# than 40 um away. The port's own driver, a BUFx2 in the constraints, drove the 93 um wire to the
# root buffer at 133 ps of slew in the second pass.
set port_buffer_cell BUFx12_ASAP7_75t_$primary_tag
set repeater_um 40.0
set core [$block getCoreArea]
foreach port {pix_clk fab_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin] + $dbu, min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - $dbu)) / double($dbu)}]
  set y [expr {max([$core yMin] + $dbu, min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - $dbu)) / double($dbu)}]
  set loads [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"]
  insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
  estimate_parasitics -placement
  set repeaters 0
  set buffer_output [[[lindex [[$bterm getNet] getITerms] 0] getInst] findITerm Y]
  foreach iterm [[$buffer_output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [center $iterm] load_x load_y
    set distance [expr {(abs($load_x / double($dbu) - $x) + abs($load_y / double($dbu) - $y))}]
    if {$distance <= $repeater_um} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $pin \
      -location [list [expr {($x + $load_x / double($dbu)) / 2}] [expr {($y + $load_y / double($dbu)) / 2}]] \
      -buffer_name ${port}_repeater -net_name ${port}_repeated
    estimate_parasitics -placement
    incr repeaters
  }
  puts "CTS: $port driven by a buffer at its pin, $repeaters repeaters"
}
dump_step 6_cts clock_port_buffers

# Hang each SRAM's clock gate on a tree net that arrives ahead of the registers' mean, and put a
# buffer of its own beside the macro's pin. The early clock gives the read path, the longest from
# each macro, some of the cycle, and its inputs hold. The buffer keeps the pin's 25 fF off the
# gate, whose slew would break the limit.
set sram_lead_ps 80
set sram_gate_ps 45
set sram_buffer BUFx12_ASAP7_75t_$primary_tag
set sram_reach_um 80
set reach_um 60
set gated_reach_um 80
set mean [mean_clock_arrival pix_clk slow]
proc macro_pin_side {name} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  lassign [center [$inst findITerm clk]] pin_x pin_y
  return [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
}
set hung {}
set hang_items {}
dict for {name gate} $macro_gates {
  lassign $gate gate_name net_name
  set macro_pin [[$block findInst $name] findITerm clk]
  lassign [center $macro_pin] pin_x pin_y
  set gate_inst [$block findInst $gate_name]
  $gate_inst setLocation [expr {$pin_x + [macro_pin_side $name] * 8 * $dbu}] $pin_y
  $gate_inst setPlacementStatus PLACED
  set pin [$gate_inst findITerm CLK]
  lassign [center $pin] x y
  set tap [nearest_tap [tap_table $net_name] $x $y [expr {$mean - $sram_lead_ps - $sram_gate_ps}] $sram_reach_um $hung]
  if {$tap eq ""} { fail "no tree net below $net_name within reach of $gate_name" }
  dict incr hung [$tap getName]
  $pin connect $tap
  lappend hang_items [list $gate_name CLK [list [list $name clk]] -$sram_lead_ps $net_name $sram_reach_um]
}
estimate_parasitics -placement
dict for {name gate} $macro_gates {
  lassign [center [[$block findInst $name] findITerm clk]] pin_x pin_y
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/clk] \
    -location [list [expr {($pin_x + [macro_pin_side $name] * 3 * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
}
dump_step 6_cts srams_hung

# Hang the ungated pixel port registers in groups, each through a buffer at its centre, on tree nets
# one buffer delay ahead of the registers' mean
set port_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_$primary_tag]
set port_buffer_ps 25
set pix_taps [tap_table [$pix_net getName] port_clock_buffer_*]
set index 0
foreach group [pin_groups $port_clock_pins 20 24] {
  lassign [pins_center $group] x y
  set tap [nearest_tap $pix_taps $x $y [expr {$mean - $port_buffer_ps}] $reach_um $hung]
  if {$tap eq ""} { fail "no tree net below [$pix_net getName] within reach of port registers at $x $y" }
  dict incr hung [$tap getName]
  set buffer [odb::dbInst_create $block $port_buffer port_clock_buffer_$index]
  set net [odb::dbNet_create $block port_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach iterm $group { $iterm connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend hang_items [list port_clock_buffer_$index A \
    [lmap iterm $group {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] 0.0 [$pix_net getName] $reach_um]
  incr index
}
puts "CTS: [llength $port_clock_pins] port registers hung in $index groups"
dump_step 6_cts ports_hung

# Hang the gated ones the same way on tree nets below their own gate, and let a gate that clocks
# nothing else move as well
set moving 0
dict for {gate_name pins} $gated_port_pins {
  set gate [$block findInst $gate_name]
  set gate_net [[[$gate findITerm GCLK] getNet] getName]
  set taps [tap_table $gate_net port_clock_buffer_*]
  set others [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] > 1}]
  set gate_buffers {}
  foreach group [pin_groups $pins 20 24] {
    lassign [pins_center $group] x y
    set tap [nearest_tap $taps $x $y [expr {$mean - $port_buffer_ps}] $gated_reach_um $hung]
    if {$tap eq ""} { set tap [$block findNet $gate_net] }
    dict incr hung [$tap getName]
    set buffer [odb::dbInst_create $block $port_buffer port_clock_buffer_$index]
    set net [odb::dbNet_create $block port_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    foreach iterm $group { $iterm connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend gate_buffers $buffer
    lappend hang_items [list port_clock_buffer_$index A \
      [lmap iterm $group {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] 0.0 $gate_net $gated_reach_um]
    incr index
  }
  if {!$others} {
    # Put a gate that clocks nothing but port groups at the centre of their buffers, and tap it
    # near there at the arrival that it had. Left where the placer put it for its old sinks, one gate
    # drove its two groups over 95 um of wire at 101 ps of slew at its top size.
    set clk [$gate findITerm CLK]
    set arrival [pin_arrival $clk]
    set root [branch_root [$clk getNet]]
    lassign [pins_center [lmap buffer $gate_buffers {$buffer findITerm A}]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set tap [nearest_tap [tap_table [$root getName] port_clock_buffer_*] $x $y $arrival $reach_um $hung]
    if {$tap ne ""} { $clk connect $tap }
    dict incr hung [[$clk getNet] getName]
    lappend hang_items [list $gate_name CLK [lmap iterm $pins {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
      0.0 [$root getName] $reach_um]
    incr moving
  }
}
puts "CTS: all port registers hung in $index groups, $moving gates that clock nothing else may move"
dump_step 6_cts gated_ports_hung

# Move each gate and buffer to another tap while its pins miss their target by 8 ps or more,
# counting from the delay between its tap and its pins as last measured, and keep its best tap.
# Targets count from the registers' mean, measured again each round.
proc item_iterm {item} {
  lassign $item inst_name pin_name
  return [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
}
proc item_sinks {item} {
  return [lmap sink [lindex $item 2] {[[ord::get_db_block] findInst [lindex $sink 0]] findITerm [lindex $sink 1]}]
}
proc retap_items {} {
  global hang_items hung
  set best_taps {}
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival pix_clk slow]
    set tables {}
    set moved 0
    set missed 0
    set worst 0.0
    set index 0
    foreach item $hang_items {
      lassign $item inst_name pin_name sinks lead root reach
      set target [expr {$mean + $lead}]
      set pin [item_iterm $item]
      set arrival [mean_pin_arrival [item_sinks $item]]
      set error [expr {$arrival - $target}]
      if {![dict exists $best_taps $index] || abs($error) < [lindex [dict get $best_taps $index] 1]} {
        dict set best_taps $index [list [[$pin getNet] getName] [expr {abs($error)}]]
      }
      if {abs($error) > abs($worst)} { set worst $error }
      if {abs($error) >= 8.0} {
        incr missed
        set old [$pin getNet]
        set offset [expr {$arrival - [pin_arrival [net_driver_pin $old]]}]
        lassign [center $pin] x y
        dict incr hung [$old getName] -1
        if {![dict exists $tables $root]} { dict set tables $root [tap_table $root port_clock_buffer_*] }
        set tap [nearest_tap [dict get $tables $root] $x $y [expr {$target - $offset}] $reach $hung]
        if {$tap ne "" && $tap ne $old} {
          $pin connect $tap
          dict incr hung [$tap getName]
          incr moved
        } else {
          dict incr hung [$old getName]
        }
      }
      incr index
    }
    puts [format "CTS: round %d, %d of %d gates and buffers 8 ps or more off their target, worst %+.1f ps, %d moved" \
      $round $missed [llength $hang_items] $worst $moved]
    if {$moved == 0} break
  }
  set index 0
  foreach item $hang_items {
    set pin [item_iterm $item]
    set best [[ord::get_db_block] findNet [lindex [dict get $best_taps $index] 0]]
    if {$best ne [$pin getNet]} { $pin connect $best }
    incr index
  }
  estimate_parasitics -placement
}

proc report_items {} {
  global hang_items
  set mean [mean_clock_arrival pix_clk slow]
  foreach item $hang_items {
    lassign $item inst_name pin_name sinks lead
    puts [format "CTS: %s on %s, %d pins at %+.1f ps from target" $inst_name [[[item_iterm $item] getNet] getName] \
      [llength $sinks] [expr {[mean_pin_arrival [item_sinks $item]] - $mean - $lead}]]
  }
}

# Size the gates and buffers above the hung groups for their loads, below the clock-path slew limit
# of 90 ps with room for the difference between estimated and extracted wires: at 75 ps here, a
# port buffer's input read 92.8 ps at SS on the routed wires of one build. Size again after each
# round of moves between taps, since a move loads a net that was sized without it.
set clock_slew_target_ps 65
puts "CTS: [size_clock_drivers $clock_slew_target_ps] clock drivers upsized"
dump_step 6_cts sized
retap_items
puts "CTS: [size_clock_drivers $clock_slew_target_ps] clock drivers upsized after the moves"
dump_step 6_cts retapped

# Put delay buffers ahead of a port group's buffer while its registers stay 25 ps or more early,
# since a gated branch can end early with no later net near the group. The first delay buffer
# then stands for the group in later moves between taps.
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delays 0
for {set stage 1} {$stage <= 4} {incr stage} {
  set mean [mean_clock_arrival pix_clk slow]
  set added 0
  set index 0
  foreach item $hang_items {
    lassign $item inst_name pin_name sinks lead root reach
    set buffer_name [regsub {_delay_[0-9]+$} $inst_name {}]
    if {[string match port_clock_buffer_* $inst_name] \
        && [mean_pin_arrival [item_sinks $item]] - ($mean + $lead) < -25.0} {
      set pin [[$block findInst $buffer_name] findITerm A]
      lassign [[$pin getInst] getLocation] x y
      set delay [odb::dbInst_create $block $delay_cell ${buffer_name}_delay_$stage]
      set net [odb::dbNet_create $block [regsub {^port_clock_buffer_} $buffer_name port_clock_]_delay_$stage]
      $net setSigType CLOCK
      [$delay findITerm A] connect [$pin getNet]
      [$delay findITerm Y] connect $net
      $pin connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      if {$stage == 1} { lset hang_items $index [list ${buffer_name}_delay_1 A $sinks $lead $root $reach] }
      incr added
    }
    incr index
  }
  incr delays $added
  if {$added == 0} break
  estimate_parasitics -placement
}
puts "CTS: $delays delay buffers ahead of early port groups"
dump_step 6_cts port_delays
report_items

# Read the constraints again, so that port budgets count from the built tree
read_constraints_on_wires {estimate_parasitics -placement}

# Report the registers behind the ports against their clock's mean arrival, which the port budgets count from
estimate_parasitics -placement
report_port_registers pix_clk $pix_ports_in $pix_ports_out 30
report_port_registers fab_clk [ports_matching $block_ports {h* fab_rst_n}] [ports_matching $block_ports {h*}] 30

# Free the test inputs, so that shift paths get hold repair too
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
report_stage 6_cts_built CTS_BUILT
dump_step 6_cts built

# Legalize the tree, then repair setup, with both corners in the session so that hold repair keeps setup
detailed_placement
estimate_parasitics -placement
dump_step 6_cts tree_legalized
repair_design
dump_step 6_cts repair_design
repair_timing -setup -setup_margin 10 -repair_tns 50 -verbose
dump_step 6_cts setup_repaired
detailed_placement
estimate_parasitics -placement
dump_step 6_cts setup_legalized

# Move the gates and buffers between taps again, since repair and legalization shift the tree's arrivals
puts "CTS: [size_clock_drivers $clock_slew_target_ps] clock drivers upsized after repair"
dump_step 6_cts sized_again
retap_items
puts "CTS: [size_clock_drivers $clock_slew_target_ps] clock drivers upsized after the moves"
report_items
report_port_registers pix_clk $pix_ports_in $pix_ports_out 30
dump_step 6_cts retapped_again

# Read the constraints once more, since repair and the moves shift the mean that the budgets count from
read_constraints_on_wires {estimate_parasitics -placement}
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair hold with margin for flat timing, and the SRAM pins' 50 ps of hold at every corner
repair_timing -hold -hold_margin 10 -setup_margin 50 -max_buffer_percent 20 -verbose
dump_step 6_cts hold_repaired
detailed_placement
check_placement -verbose
global_connect
dump_step 6_cts hold_legalized

estimate_parasitics -placement
report_stage 6_cts CTS
save_stage 6_cts
