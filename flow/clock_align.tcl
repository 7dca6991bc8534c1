# Clock tree helpers

# Open a session of the tree stage on a database, with clock wires estimated on M5, where the tree is
# routed, in place of the platform's average of all layers
proc open_tree_session {database} {
  global signal_layers clock_layers
  read_corner_views {slow fast}
  read_db $database
  read_constraints
  set_flow_rc
  apply_dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
  set_wire_rc -clock -layer M5
}

# Return the tree nets below a clock net, through tree buffers but not through gates
proc tree_nets {net_name} {
  set found {}
  set nets [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# Return a net's driving pin, or "" for a port
proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return whether an instance holds state, so that a cone stops at it
proc is_state_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]
}

# Return the registers that a port reaches, or is reached from, through logic alone
proc port_registers {port_names direction} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets {}
  foreach name $port_names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    lappend nets [$bterm getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set is_output [$iterm isOutputSignal]
      if {$direction eq "in" && $is_output} continue
      if {$direction eq "out" && !$is_output} continue
      set inst [$iterm getInst]
      if {[is_state_cell $inst]} {
        if {![[$inst getMaster] isBlock]} { dict set found [$inst getName] $inst }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
        if {$direction eq "in" && [$other isOutputSignal]} { lappend nets [$other getNet] }
        if {$direction eq "out" && [$other isInputSignal]} { lappend nets [$other getNet] }
      }
    }
  }
  return [dict values $found]
}

# Return an instance's clock input pin
proc clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

# Return a pin's clock arrival at the slow corner, midway between early and late as the port budgets
# take it, or nothing for a pin that no clock reaches
proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  sta::worst_slack_cmd max
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    return [sta::time_sta_ui [dict get $corners slow]]
  }
  return ""
}

# Walk up a clock net through tree buffers to the net that a gate or the port drives
proc branch_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return $net }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
    set net [$input getNet]
  }
}

# Report how far the registers behind the ports lie from their clock's mean arrival
proc report_port_registers {clock ports_in ports_out tolerance_ps} {
  set registers [by_name [concat [port_registers $ports_in in] [port_registers $ports_out out]]]
  set mean [mean_clock_arrival $clock slow]
  set count 0
  set outside 0
  set worst 0.0
  set worst_name ""
  foreach inst $registers {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} continue
    set iterm [clock_iterm $inst]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} continue
    set arrival [pin_arrival $iterm]
    if {$arrival eq ""} continue
    incr count
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > $tolerance_ps} { incr outside }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name [$inst getName]
    }
  }
  puts [format "CTS: %s %d port registers, mean %.1f ps, %d beyond %.0f ps, worst %+.1f ps at %s" \
    $clock $count $mean $outside $tolerance_ps $worst $worst_name]
}

# Return the tree nets below a clock net, each with its driver's place and arrival, leaving out
# those whose driver's name matches one of the patterns
proc tap_table {net_name {skip_patterns ""}} {
  set table {}
  foreach net [tree_nets $net_name] {
    set driver [net_driver_pin $net]
    if {$driver eq ""} continue
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern [[$driver getInst] getName]]} { set skip 1 }
    }
    if {$skip} continue
    set arrival [pin_arrival $driver]
    if {$arrival eq ""} continue
    lappend table [list $net {*}[center $driver] $arrival]
  }
  return $table
}

# Return the net of a tap table whose driver arrives nearest to a target, among those within reach
# of a point that carry fewer than tap_loads hung loads. Each micron of distance counts as 0.2 ps.
set tap_loads 3
proc nearest_tap {table x y target_ps reach_um hung} {
  global tap_loads
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e12
  foreach entry $table {
    lassign $entry net driver_x driver_y arrival
    if {[dict exists $hung [$net getName]] && [dict get $hung [$net getName]] >= $tap_loads} continue
    set distance [expr {hypot($driver_x - $x, $driver_y - $y) / $dbu}]
    if {$distance > $reach_um} continue
    set cost [expr {abs($arrival - $target_ps) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# Return the mean centre of a list of pins
proc pins_center {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Return the mean slow-corner clock arrival of a list of pins
proc mean_pin_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set arrival [pin_arrival $iterm]
    if {$arrival eq ""} { fail "no clock reaches [[$iterm getInst] getName]" }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Split pins into groups of at most a given count, in tiles of a given size, each tile cut in y order
proc pin_groups {iterms tile_um most} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tiles {}
  foreach iterm $iterms {
    lassign [center $iterm] x y
    dict lappend tiles [list [expr {int($x / ($tile_um * $dbu))}] [expr {int($y / ($tile_um * $dbu))}]] \
      [list $y $x $iterm]
  }
  set groups {}
  foreach tile [lsort [dict keys $tiles]] {
    # In y order, and in x order within a row, so that pins on one row fall into groups by place
    set sorted [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [dict get $tiles $tile]]] {lindex $item 2}]
    set count [expr {int(ceil([llength $sorted] / double($most)))}]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      lappend groups [lrange $sorted $first [expr {$first + $size - 1}]]
    }
  }
  return $groups
}

# Return the gates and buffers of a clock's network, from its port through buffers, inverters and gates
proc clock_drivers {clock_port} {
  set block [ord::get_db_block]
  set drivers {}
  set visited {}
  set nets [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|ICG|INV)} [[$inst getMaster] getName]]} continue
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend drivers $inst
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [by_name $drivers]
}

# Return the highest slew in ps at the input pins on an instance's output net
proc load_slew {inst} {
  set worst 0.0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Upsize, one step at a time within kind and flavor, each clock gate and buffer whose loads see more than the target slew
proc size_clock_drivers {target_ps} {
  set ladders {{ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {BUFx2 BUFx3 BUFx4 BUFx5 BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}}
  set resized 0
  set worst 0.0
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set changed 0
    set worst 0.0
    set worst_name ""
    set stuck {}
    foreach inst [concat [clock_drivers pix_clk] [clock_drivers fab_clk]] {
      set slew [load_slew $inst]
      if {$slew > $worst} {
        set worst $slew
        set worst_name [$inst getName]
      }
      if {$slew <= $target_ps} continue
      if {![regexp {^([A-Z]+x[0-9]+f?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavor]} continue
      if {$size eq "ICGx5"} {
        lappend stuck $inst
        continue
      }
      foreach ladder $ladders {
        set step [lsearch -exact $ladder $size]
        if {$step < 0 || $step == [llength $ladder] - 1} continue
        set master [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]_$flavor]
        if {$master ne "NULL"} {
          $inst swapMaster $master
          incr changed
        }
      }
    }
    # Give a gate at its top size that still misses the target a buffer of its own to drive its loads
    foreach inst $stuck {
      set output [$inst findITerm GCLK]
      set net [$output getNet]
      set block [ord::get_db_block]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_$::primary_tag] [$inst getName]_drive_buffer]
      set drive [odb::dbNet_create $block [$inst getName]_drive]
      $drive setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { $iterm connect $drive }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $drive
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      incr changed
    }
    incr resized $changed
    puts [format "CTS: sizing round %d, worst load slew %.1f ps at %s's loads, %d drivers upsized or buffered" $round $worst $worst_name $changed]
    if {$changed == 0} break
  }
  estimate_parasitics -placement
  return $resized
}

# Move each gate and buffer to another tap while its registers miss their clock's target by 8 ps or
# more, counting from the delay between its tap and its registers as last measured, and keep its best tap
proc item_iterm {item} {
  lassign $item inst_name pin_name
  return [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
}
proc item_sinks {item} {
  return [lmap sink [lindex $item 2] {[[ord::get_db_block] findInst [lindex $sink 0]] findITerm [lindex $sink 1]}]
}
proc item_error {item} {
  global tree_targets
  lassign $item inst_name pin_name sinks lead root reach clock
  return [expr {[mean_pin_arrival [item_sinks $item]] - [dict get $tree_targets $clock] - $lead}]
}
proc retap_items {} {
  global hang_items hung tree_targets
  set best_taps {}
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    # Measure every item and every tap table before moving any, since each move times the design again
    set measured {}
    set tables {}
    set worst 0.0
    set index 0
    foreach item $hang_items {
      lassign $item inst_name pin_name sinks lead root reach clock
      set target [expr {[dict get $tree_targets $clock] + $lead}]
      set pin [item_iterm $item]
      set arrival [mean_pin_arrival [item_sinks $item]]
      set error [expr {$arrival - $target}]
      if {![dict exists $best_taps $index] || abs($error) < [lindex [dict get $best_taps $index] 1]} {
        dict set best_taps $index [list [[$pin getNet] getName] [expr {abs($error)}]]
      }
      if {abs($error) > abs($worst)} { set worst $error }
      if {abs($error) >= 8.0} {
        set offset [expr {$arrival - [pin_arrival [net_driver_pin [$pin getNet]]]}]
        # Leave out the delay buffers, whose outputs an item led by its own delay buffers could tap in a loop
        if {![dict exists $tables $root]} { dict set tables $root [tap_table $root {group_clock_buffer_* *_delay_*}] }
        lappend measured [list $pin [expr {$target - $offset}] $root $reach]
      }
      incr index
    }
    set moves {}
    foreach entry $measured {
      lassign $entry pin wanted root reach
      set old [$pin getNet]
      lassign [center $pin] x y
      dict incr hung [$old getName] -1
      set tap [nearest_tap [dict get $tables $root] $x $y $wanted $reach $hung]
      if {$tap ne "" && $tap ne $old} {
        lappend moves $pin $tap
        dict incr hung [$tap getName]
      } else {
        dict incr hung [$old getName]
      }
    }
    foreach {pin tap} $moves { $pin connect $tap }
    puts [format "CTS: round %d, %d of %d gates and buffers 8 ps or more off their target, worst %+.1f ps, %d moved" \
      $round [llength $measured] [llength $hang_items] $worst [expr {[llength $moves] / 2}]]
    if {![llength $moves]} break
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
  foreach item $hang_items {
    lassign $item inst_name pin_name sinks
    puts [format "CTS: %s on %s, %d pins at %+.1f ps from target" $inst_name [[[item_iterm $item] getNet] getName] \
      [llength $sinks] [item_error $item]]
  }
}

# Remove the tree buffers left driving nothing once their loads moved to other taps
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set idle {}
    foreach clock {pix_clk fab_clk} {
      foreach inst [clock_drivers $clock] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} { lappend idle $inst; continue }
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
        if {!$loads} { lappend idle $inst }
      }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
    }
  }
  estimate_parasitics -placement
  return $removed
}
