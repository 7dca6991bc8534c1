# Scan flops and chains

# Return the net on a port, creating it where synthesis left the port unconnected
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replace every plain flop by its scan twin under the same name, shift enable on scan_en
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_\w+)$} $master_name -> edge size suffix]} continue
    set twin [$db findMaster SDF${edge}x${size}_$suffix]
    if {$twin eq "NULL"} { error "no scan twin for $master_name" }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    $scan_flop setOrient $orientation
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "SCAN: $swapped flops replaced by scan flops"

  # Open the gates that synthesis inferred in test, as the RTL's own gates are, in place of their tie
  set tied {}
  set test_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} {
      lappend tied $enable
    } else {
      dict incr test_nets [$net getName]
    }
  }
  set test_net [port_net test_mode]
  if {[dict size $test_nets]} {
    set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $test_nets] 0]
    set test_net [$block findNet $name]
  }
  foreach enable $tied {
    set old [$enable getNet]
    $enable disconnect
    $enable connect $test_net
    if {$old ne "NULL"} { remove_dangling_tie $old }
  }
  puts "SCAN: [llength $tied] inferred clock gates opened in test by [$test_net getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Remove a tie cell whose net has no load left
proc remove_dangling_tie {net} {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} return
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
  odb::dbNet_destroy $net
}

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Return the synchronizer flop of the same instance whose D the flop reaches through at most three gates, or ""
proc sync_follower {flop sync_names} {
  set prefix [string range [$flop getName] 0 [string last . [$flop getName]]]
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && $name in $sync_names && [string first $prefix $name] == 0} { return $inst }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops up one half of their stripe and down the other, in bands
proc stripe_order {flops band} {
  set keyed {}
  foreach flop $flops { lappend keyed [list $flop {*}[center $flop]] }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {up down} {
    set banded {}
    foreach item $part {
      set row [expr {[lindex $item 2] / $band}]
      set key [expr {$direction eq "up" ? $row : -$row}]
      set x [expr {$row % 2 ? -[lindex $item 1] : [lindex $item 1]}]
      lappend banded [list [lindex $item 0] $key $x]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $banded]] { lappend order [lindex $item 0] }
  }
  return $order
}

# Stitch chains by location, each inside one clock domain, from scan_in[i] to scan_out[i]
proc stitch_scan_chains {chains_by_clock sync_list} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Read the synchronizer flops, named as in Verilog, and find each first stage's partner
  set sync_names {}
  set handle [open $sync_list]
  foreach name [split [string trim [read $handle]] "\n"] {
    lappend sync_names [string map [list \[ \\\[ \] \\\]] $name]
  }
  close $handle
  set follower {}
  foreach name $sync_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "synchronizer flop $name not in the design" }
    set next [sync_follower $inst $sync_names]
    if {$next ne ""} { dict set follower $name $next }
  }
  puts "SCAN: [llength $sync_names] synchronizer flops, [dict size $follower] first stages kept ahead of their second"

  # Sort the scan flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $chains_by_clock $source]} { error "flop [$inst getName] is clocked from '$source'" }
    dict lappend domains $source $inst
  }

  set report {}
  dict for {clock chains} $chains_by_clock {
    if {![dict exists $domains $clock]} { error "no flops on $clock" }
    set seconds {}
    foreach second [dict values $follower] { dict set seconds [$second getName] 1 }
    set flops {}
    foreach flop [dict get $domains $clock] {
      if {![dict exists $seconds [$flop getName]]} { lappend flops $flop }
    }

    # Split the domain into vertical stripes of equal count
    set flops [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[center $flop] }]]
    set count [llength $flops]
    set chain_count [llength $chains]
    set band [expr {round(2.16 * $dbu)}]
    for {set i 0} {$i < $chain_count} {incr i} {
      set first [expr {$i * $count / $chain_count}]
      set last [expr {($i + 1) * $count / $chain_count - 1}]
      set stripe [lmap item [lrange $flops $first $last] { lindex $item 0 }]
      set order {}
      foreach flop [stripe_order $stripe $band] {
        lappend order $flop
        if {[dict exists $follower [$flop getName]]} { lappend order [dict get $follower [$flop getName]] }
      }
      set chain [lindex $chains $i]
      connect_chain $chain $order
      lappend report [format "chain %d on %s: %d flops" $chain $clock [llength $order]]
    }
  }
  foreach line $report { puts "SCAN: $line" }
}

proc connect_chain {chain order} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Feed the port's existing driver from the chain end, or join the port to the last net
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  }
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    remove_dangling_tie $old
  } else {
    if {$driver ne ""} { error "scan_out\[$chain\] is driven by [$driver getName]" }
    $port disconnect
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    $port connect $previous
  }
}
