# Clock tree

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/clock_align.tcl

open_tree_session $build/5_place.odb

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
  if {[$iterm getNet] eq $pix_net} continue
  set driver [net_driver_pin [$iterm getNet]]
  if {$driver eq "" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} continue
  dict lappend gated_port_pins [[$driver getInst] getName] $iterm
  $iterm disconnect
}
puts "CTS: [llength [concat {*}[dict values $gated_port_pins]]] gated pixel port registers under [dict size $gated_port_pins] gates held off the tree"
dump_step 6_cts ports_off

# Put each gate that clocks other gates at the centre of its sinks, since the tree builder starts its
# branch at the gate and the sinks lie far from where the placer put it for its enable logic
proc gate_sinks {gate} {
  set sinks {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}
set parents 0
foreach inst [by_name [$block getInsts]] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set sinks [gate_sinks $inst]
  if {![llength [lsearch -all -inline -regexp [lmap iterm $sinks {[[$iterm getInst] getMaster] getName}] {^ICG}]]} continue
  lassign [pins_center $sinks] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr parents
}
puts "CTS: $parents gates that clock other gates put at the centre of their sinks"

# Move each top-level gate's output to a stand-in gate while the trees are built, so that the trunk
# ends at the gates and each branch is a tree of its own from its gate. The tree builder then adds no
# delay buffers to balance gated and free branches, which the taps below do instead.
set stand_ins {}
foreach clock {pix_clk fab_clk} {
  set clock_net [[$block findBTerm $clock] getNet]
  set gates {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  foreach gate [by_name $gates] {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set stand_in [odb::dbInst_create $block [$gate getMaster] [$gate getName]_stand_in]
    $stand_in setLocation {*}[$gate getLocation]
    $stand_in setPlacementStatus PLACED
    $output disconnect
    [$stand_in findITerm GCLK] connect $net
    lappend stand_ins [list $stand_in $output $net]
  }
}
set sram_gate_names [lmap gate [dict values $macro_gates] {lindex $gate 0}]
set root_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]] || [$inst getName] in $sram_gate_names} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend root_nets [$net getName] }
}
set root_nets [concat [list [$pix_net getName] [[[$block findBTerm fab_clk] getNet] getName]] [lsort -unique $root_nets]]
puts "CTS: [llength $stand_ins] top-level gates on stand-ins, [llength $root_nets] trees to build"
dump_step 6_cts stand_ins

# Build the trunks and the branches, each balanced within itself
set clock_buffers [list BUFx4_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag BUFx12_ASAP7_75t_$primary_tag]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_$primary_tag \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -clk_nets $root_nets
foreach entry $stand_ins {
  lassign $entry stand_in output net
  odb::dbInst_destroy $stand_in
  $output connect $net
}
dump_step 6_cts tree

# Take the ungated registers off the trunk, to hang them in groups at a fixed lead. They stay on it
# while the tree is built, so that the trunk reaches every part of the floorplan with nets to tap.
set group_pins {}
foreach clock {pix_clk fab_clk} {
  set pins {}
  foreach net [tree_nets [[[$block findBTerm $clock] getNet] getName]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [regexp {^(ICG|BUF|INV)} [[$inst getMaster] getName]]} continue
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
    }
  }
  foreach name [lsort [dict keys $pins]] {
    set iterm [dict get $pins $name]
    dict lappend group_pins $clock $iterm
    $iterm disconnect
  }
  puts "CTS: [dict size $pins] ungated registers of $clock taken off the trunk"
}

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

# Return the clock pins of the registers below a gate, through buffers and other gates
proc branch_sinks {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Return the earliest arrival among a tap table's nets within reach of a point, or the earliest of all
# when none is in reach
proc earliest_tap {table x y reach_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set near {}
  set all {}
  foreach entry $table {
    lassign $entry net driver_x driver_y arrival
    lappend all $arrival
    if {hypot($driver_x - $x, $driver_y - $y) / $dbu <= $reach_um} { lappend near $arrival }
  }
  return [tcl::mathfunc::min {*}[expr {[llength $near] ? $near : $all}]]
}

# Walk up from a gate to the clock port above it
proc gate_clock {gate} {
  while {1} {
    set root [branch_root [[$gate findITerm CLK] getNet]]
    set driver [net_driver_pin $root]
    if {$driver eq ""} { return [[lindex [$root getBTerms] 0] getName] }
    set gate [$driver getInst]
  }
}

# Hang every clock gate on the net of its trunk or parent branch that gives its registers the clock's
# target arrival. Each gate's branch delay, from its clock pin to the mean of its registers, is measured
# on the tree as built, and each clock's target is the latest of the arrivals that the gates reach from
# the earliest net within reach, so that the deepest branch sets it and hangs near the root.
set reach_um 60
set gated_reach_um 80
set tap_loads 4
set gate_items {}
set gate_list {}
foreach clock {pix_clk fab_clk} {
  foreach inst [clock_drivers $clock] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [$inst getName] ni $sram_gate_names} { lappend gate_list $inst }
  }
}
set gate_list [by_name $gate_list]
set earliest {}
set estimates [dict create pix_clk 0.0 fab_clk 0.0]
set tree_targets {}
set target_gate {}
# Parents first, since a nested gate's earliest arrival counts from its parent's
set ordered {}
set tables {}
foreach gate $gate_list {
  set depth 0
  set root [branch_root [[$gate findITerm CLK] getNet]]
  while {[net_driver_pin $root] ne ""} {
    incr depth
    set root [branch_root [[[[net_driver_pin $root] getInst] findITerm CLK] getNet]]
  }
  lappend ordered [list $depth [$gate getName] $gate]
}
foreach entry [lsort -integer -index 0 [lsort -index 1 $ordered]] {
  set gate [lindex $entry 2]
  set clk [$gate findITerm CLK]
  set root [branch_root [$clk getNet]]
  set sinks [branch_sinks $gate]
  if {![llength $sinks]} continue
  set clock [gate_clock $gate]
  set arrival [pin_arrival $clk]
  set branch [expr {[mean_pin_arrival $sinks] - $arrival}]
  lassign [center $clk] x y
  set reach [expr {[net_driver_pin $root] eq "" ? $reach_um : $gated_reach_um}]
  if {![dict exists $tables [$root getName]]} { dict set tables [$root getName] [tap_table [$root getName]] }
  set first [earliest_tap [dict get $tables [$root getName]] $x $y $reach]
  set parent [net_driver_pin $root]
  if {$parent ne ""} {
    set parent_gate [$parent getInst]
    set first [expr {[dict get $earliest [$parent_gate getName]] + $first - [pin_arrival [$parent_gate findITerm CLK]]}]
  }
  dict set earliest [$gate getName] $first
  set need [expr {$first + $branch}]
  if {$need > [dict get $estimates $clock]} {
    dict set estimates $clock $need
    dict set target_gate $clock [$gate getName]
  }
  lappend gate_items [list [$gate getName] CLK [lmap iterm $sinks {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    0.0 [$root getName] $reach $clock]
}

set target_margin_ps 5.0
foreach clock {pix_clk fab_clk} {
  dict set tree_targets $clock [expr {[dict get $estimates $clock] + $target_margin_ps}]
  puts [format "CTS: %s target %.1f ps at the slow corner, set by %s" $clock [dict get $tree_targets $clock] [dict get $target_gate $clock]]
}
set hung {}
set hang_items $gate_items
set moves {}
foreach item $gate_items {
  lassign $item inst_name pin_name sinks lead root reach clock
  set pin [[$block findInst $inst_name] findITerm CLK]
  lassign [center $pin] x y
  set arrival [mean_pin_arrival [lmap sink $sinks {[$block findInst [lindex $sink 0]] findITerm [lindex $sink 1]}]]
  set offset [expr {$arrival - [pin_arrival [net_driver_pin [$pin getNet]]]}]
  set tap [nearest_tap [dict get $tables $root] $x $y [expr {[dict get $tree_targets $clock] - $offset}] $reach $hung]
  if {$tap ne ""} {
    lappend moves $pin $tap
    dict incr hung [$tap getName]
  }
}
# Connect only once every item is measured, since each change to the netlist times the design again
foreach {pin tap} $moves { $pin connect $tap }
estimate_parasitics -placement
puts "CTS: [llength $gate_items] clock gates hung at the depth of their targets"
dump_step 6_cts gates_hung

# Hang each SRAM's clock gate on a tree net that arrives ahead of the target, and put a buffer of
# its own beside the macro's pin. The early clock gives the read path, the longest from each macro,
# some of the cycle, and its inputs hold. The buffer keeps the pin's 25 fF off the gate, whose slew
# would break the limit.
set sram_lead_ps 80
set sram_gate_ps 45
set sram_buffer BUFx12_ASAP7_75t_$primary_tag
set sram_reach_um 80
set target [dict get $tree_targets pix_clk]
proc macro_pin_side {name} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  lassign [center [$inst findITerm clk]] pin_x pin_y
  return [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
}
dict for {name gate} $macro_gates {
  lassign $gate gate_name net_name
  set macro_pin [[$block findInst $name] findITerm clk]
  lassign [center $macro_pin] pin_x pin_y
  set gate_inst [$block findInst $gate_name]
  $gate_inst setLocation [expr {$pin_x + [macro_pin_side $name] * 8 * $dbu}] $pin_y
  $gate_inst setPlacementStatus PLACED
  set pin [$gate_inst findITerm CLK]
  lassign [center $pin] x y
  set taps [tap_table $net_name]
  set tap [nearest_tap $taps $x $y [expr {$target - $sram_lead_ps - $sram_gate_ps}] $sram_reach_um $hung]
  if {$tap eq ""} { set tap [nearest_tap $taps $x $y [expr {$target - $sram_lead_ps - $sram_gate_ps}] 1e6 $hung] }
  if {$tap eq ""} { fail "no tree net below $net_name for $gate_name" }
  dict incr hung [$tap getName]
  $pin connect $tap
  lappend hang_items [list $gate_name CLK [list [list $name clk]] -$sram_lead_ps $net_name $sram_reach_um pix_clk]
}
estimate_parasitics -placement
dict for {name gate} $macro_gates {
  lassign [center [[$block findInst $name] findITerm clk]] pin_x pin_y
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/clk] \
    -location [list [expr {($pin_x + [macro_pin_side $name] * 3 * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
}
dump_step 6_cts srams_hung

# Hang the ungated registers in groups, each through a buffer at its centre, on trunk nets one
# buffer delay ahead of the target
set group_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_$primary_tag]
set group_buffer_ps 25
set index 0
proc hang_group {group tap_net root reach clock} {
  global block group_buffer index hang_items hung
  lassign [pins_center $group] x y
  dict incr hung [$tap_net getName]
  set buffer [odb::dbInst_create $block $group_buffer group_clock_buffer_$index]
  set net [odb::dbNet_create $block group_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  foreach iterm $group { $iterm connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend hang_items [list group_clock_buffer_$index A \
    [lmap iterm $group {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] 0.0 $root $reach $clock]
  incr index
  return $buffer
}
foreach clock {pix_clk fab_clk} {
  set root [[[$block findBTerm $clock] getNet] getName]
  set taps [tap_table $root group_clock_buffer_*]
  set groups 0
  foreach group [pin_groups [dict get $group_pins $clock] 20 24] {
    lassign [pins_center $group] x y
    set tap [nearest_tap $taps $x $y [expr {[dict get $tree_targets $clock] - $group_buffer_ps}] $reach_um $hung]
    if {$tap eq ""} { set tap [nearest_tap $taps $x $y [expr {[dict get $tree_targets $clock] - $group_buffer_ps}] 1e6 $hung] }
    if {$tap eq ""} { fail "no tree net below $root for registers at $x $y" }
    hang_group $group $tap $root $reach_um $clock
    incr groups
  }
  puts "CTS: [llength [dict get $group_pins $clock]] ungated registers of $clock hung in $groups groups"
}
dump_step 6_cts groups_hung

# Hang the gated port registers the same way on nets below their own gate, and let a gate that
# clocks nothing else move as well
set moving 0
dict for {gate_name pins} $gated_port_pins {
  set gate [$block findInst $gate_name]
  set gate_net [[[$gate findITerm GCLK] getNet] getName]
  set taps [tap_table $gate_net group_clock_buffer_*]
  set others [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] > 1}]
  set gate_buffers {}
  foreach group [pin_groups $pins 20 24] {
    lassign [pins_center $group] x y
    set tap [nearest_tap $taps $x $y [expr {$target - $group_buffer_ps}] $gated_reach_um $hung]
    if {$tap eq ""} { set tap [$block findNet $gate_net] }
    lappend gate_buffers [hang_group $group $tap $gate_net $gated_reach_um pix_clk]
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
    set tap [nearest_tap [tap_table [$root getName] group_clock_buffer_*] $x $y $arrival $reach_um $hung]
    if {$tap ne ""} { $clk connect $tap }
    dict incr hung [[$clk getNet] getName]
    lappend hang_items [list $gate_name CLK [lmap iterm $pins {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
      0.0 [$root getName] $reach_um pix_clk]
    incr moving
  }
}
puts "CTS: gated port registers hung, $index groups in all, $moving gates that clock nothing else may move"
dump_step 6_cts gated_ports_hung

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

# Put delay buffers ahead of a gate or group buffer while its registers stay half a delay buffer or
# more early, since no later net lies within reach. The first delay buffer then stands for the item
# in later moves between taps.
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set parent_names {}
foreach item $gate_items {
  set root_driver [net_driver_pin [[ord::get_db_block] findNet [lindex $item 4]]]
  if {$root_driver ne ""} { lappend parent_names [[$root_driver getInst] getName] }
}
set parent_names [lsort -unique $parent_names]
set delay_half_ps 20.0
set delays 0
for {set stage 1} {$stage <= 8} {incr stage} {
  set added 0
  set early {}
  foreach item $hang_items { lappend early [expr {[item_error $item] < -$delay_half_ps}] }
  set index 0
  foreach item $hang_items is_early $early {
    lassign $item inst_name pin_name sinks lead root reach clock
    set base_name [regsub {_delay_[0-9]+$} $inst_name {}]
    if {$base_name ni $sram_gate_names && $base_name ni $parent_names && $is_early} {
      set base [$block findInst $base_name]
      set pin [$base findITerm [expr {[regexp {^ICG} [[$base getMaster] getName]] ? "CLK" : "A"}]]
      lassign [$base getLocation] x y
      set delay [odb::dbInst_create $block $delay_cell ${base_name}_delay_$stage]
      set net [odb::dbNet_create $block ${base_name}_delay_net_$stage]
      $net setSigType CLOCK
      [$delay findITerm A] connect [$pin getNet]
      [$delay findITerm Y] connect $net
      $pin connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      if {$stage == 1} { lset hang_items $index [list ${base_name}_delay_1 A $sinks $lead $root $reach $clock] }
      incr added
    }
    incr index
  }
  incr delays $added
  if {$added == 0} break
  estimate_parasitics -placement
}
puts "CTS: $delays delay buffers ahead of early gates and groups"
puts "CTS: [remove_idle_buffers] tree buffers left without loads removed"
dump_step 6_cts delays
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

# Write the tree and the state of its taps, for the repair that follows in a session of its own. Repair
# in this session stopped on a signal in repair_design, which runs cleanly on the written database.
write_db $build/6_cts_tree.odb
set state [open $build/6_cts_tree.tcl w]
foreach name {hang_items tree_targets hung pix_ports_in pix_ports_out clock_slew_target_ps} {
  puts $state [list set $name [set $name]]
}
close $state
puts "FLOW: wrote $build/6_cts_tree.odb and the tap state"
