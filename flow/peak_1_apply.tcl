# Peak code ECO: patch, place, clock and scan on release 1.1's routed database

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/scan.tcl

set start_dir $::env(ECO_START_DIR)
set patch_file $::env(ECO_PATCH)
read_corner_views {slow fast}
read_db $start_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Record each start cell's place and each net's pins
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set found {}
    foreach iterm [$net getITerms] {
      lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
    dict set pins [$net getName] [lsort $found]
  }
  return $pins
}

set pins_before [net_pins]
set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Apply the patch
set new_insts {}
set new_flops {}
set clock_of {}
set beside {}
set removed {}

# Give a netlist name the database's form, in which the brackets of an escaped name are escaped
proc odb_name {name} {
  if {[string first "\\\[" $name] >= 0} { return $name }
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [odb_name $name]] }
  if {$inst eq "NULL"} { fail "patch names an unknown instance $name" }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [odb_name $name]] }
  if {$net eq "NULL"} { fail "patch names an unknown net $name" }
  return $net
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { fail "patch names an unknown pin $inst_name/$pin" }
  return $iterm
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { fail "patch names an unknown cell $master_name" }
  set name [odb_name $name]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} { fail "patch adds $name, which exists" }
  odb::dbInst_create [ord::get_db_block] $master $name
  lappend ::new_insts $name
}

# Take a new register's scan twin, as scan stitching does for every flop
proc eco_flop {name master_name} {
  if {[regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_\w+)$} $master_name -> edge size suffix]} {
    set master_name SDF${edge}x${size}_$suffix
  }
  if {![string match SDF* $master_name]} { fail "patch adds register $name as $master_name, which is no scan flop" }
  eco_cell $name $master_name
  lappend ::new_flops [odb_name $name]
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { fail "patch adds net $name, which exists" }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {inst_name pin net_name} {
  set iterm [find_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} { fail "patch connects $inst_name/$pin, which is connected" }
  $iterm connect [find_net $net_name]
}

proc eco_disconnect {inst_name pin} {
  set iterm [find_iterm $inst_name $pin]
  if {[$iterm getNet] eq "NULL"} { fail "patch disconnects $inst_name/$pin, which is open" }
  $iterm disconnect
}

# Connect an output port to another net, leaving its old driver to the removals
proc eco_port {port_name net_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} { fail "patch names an unknown port $port_name" }
  $bterm disconnect
  $bterm connect [find_net $net_name]
}

proc eco_clock {inst_name gate} { dict set ::clock_of [[find_inst $inst_name] getName] $gate }

proc eco_beside {gate other} { dict set ::beside [[find_inst $gate] getName] [[find_inst $other] getName] }

proc eco_remove {inst_name} { lappend ::removed [[find_inst $inst_name] getName] }

source $patch_file

# Keep the start cells that the patch leaves without load where they are, since the ECO moves and
# removes no start cell. Their inputs load nets that keep their wires, and their outputs drive nothing.
puts "PEAK: patch added [llength $new_insts] cells ([llength $new_flops] registers), [llength $removed] start cells left without load"

# Check every new cell's signal pins, leaving the scan and clock pins of new registers to later steps
foreach name $new_insts {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {$name in $new_flops && $pin in {SE SI CLK}} continue
    if {$pin eq "CLK" && [string match ICG* [[[find_inst $name] getMaster] getName]]} continue
    if {[$iterm getNet] eq "NULL" && ![$iterm isOutputSignal]} { fail "new cell pin $name/$pin is open" }
  }
}

# Find the clock nets under a gate or a clock port that drive register or gate clock pins, through
# the tree's buffers and inverters, or with nested set, through the gates below it too
proc leaf_nets {gate {nested 0}} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  if {$inst ne "NULL"} {
    set start [[$inst findITerm GCLK] getNet]
  } else {
    set bterm [$block findBTerm $gate]
    if {$bterm eq "NULL"} { fail "no clock gate or port $gate" }
    set start [$bterm getNet]
  }
  set leaves {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      if {[string match ICG* $master_name]} {
        incr sinks
        set out [[$iterm getInst] findITerm GCLK]
        if {$nested && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $leaves]
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return {}
}

# Return the centre of the placed cells on a cell's nets, leaving out the nets given and wide nets
proc connected_centre {inst skip} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $skip} continue
    set others [$net getITerms]
    if {[llength $others] > 40} continue
    foreach other $others {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [$cell getLocation] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Give each new cell a start place, logic first in patch order so that a cone grows from its placed
# inputs, then each register midway between its logic and the registers of its clock leaf
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach name $new_insts {
    if {$name in $new_flops || [string match ICG* [[[find_inst $name] getMaster] getName]]} continue
    set inst [find_inst $name]
    set place [connected_centre $inst {}]
    if {$place eq {}} { set place $centre }
    $inst setLocation {*}[lmap value $place {expr {int($value)}}]
    $inst setPlacementStatus PLACED
  }
}

set new_gates {}
foreach name $new_insts {
  if {[string match ICG* [[[find_inst $name] getMaster] getName]]} { lappend new_gates $name }
}

set clock_leaf {}
set leaf_joins {}
foreach name $new_flops {
  if {![dict exists $clock_of $name]} { fail "new register $name has no clock in the patch" }
  if {[dict get $clock_of $name] in $new_gates} continue
  set inst [find_inst $name]
  set data [connected_centre $inst {}]
  if {$data eq {}} { set data $centre }
  set best ""
  set best_distance 0
  foreach net [leaf_nets [dict get $clock_of $name]] {
    lassign [net_driver_location $net] dx dy
    set distance [expr {abs($dx - [lindex $data 0]) + abs($dy - [lindex $data 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { fail "clock [dict get $clock_of $name] of $name has no leaf net" }
  dict lappend leaf_joins [$best getName] $name

  # Place it between its logic and the registers on its leaf
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [$iterm getInst]
    if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
    lassign [$cell getLocation] cx cy
    set sx [expr {$sx + $cx}]
    set sy [expr {$sy + $cy}]
    incr count
  }
  set place $data
  if {$count} {
    set place [list [expr {([lindex $data 0] + $sx / $count) / 2}] [expr {([lindex $data 1] + $sy / $count) / 2}]]
  }
  $inst setLocation {*}[lmap value $place {expr {int($value)}}]
  $inst setPlacementStatus PLACED
}

# Return the buffer levels between a gate and the registers that it clocks, taken at its first register,
# and the cell of the level that drives the registers. A level above it can be one of the tree's delay
# buffers (BUFx2), which made a copied branch 88 ps late at FF.
proc branch_depth {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set buffer_master ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[[[$iterm getInst] getMaster] isSequential] && ![string match ICG* $master_name]} {
        return [list $depth $buffer_master]
      }
      if {$next eq "" && [regexp {^BUF} $master_name]} { set next [$iterm getInst] }
    }
    if {$next eq ""} { fail "the branch of [$gate getName] reaches no register" }
    set buffer_master [[$next getMaster] getName]
    set net [[$next findITerm Y] getNet]
  }
  fail "the branch of [$gate getName] is deeper than 8 buffers"
}

proc place_at {inst place} {
  $inst setLocation {*}[lmap value $place {expr {int($value)}}]
  $inst setPlacementStatus PLACED
}

proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Sort cells by row, then from west to east
proc by_location {insts} {
  return [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $insts]
}

# Return the gates that clock the start registers loaded from the given registers through new cells,
# most often met first
proc reader_gates {flops} {
  set counts {}
  set seen {}
  set queue {}
  foreach flop $flops { lappend queue [[$flop findITerm QN] getNet] }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $::start_cells [$inst getName]]} {
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
          set path [clock_path [$inst findITerm CLK]]
          if {[llength $path] > 1} { dict incr counts [lindex $path 0] }
        }
        continue
      }
      if {[[$inst getMaster] isSequential]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend queue [$out getNet] }
      }
    }
  }
  set names {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { lappend names $name }
  return $names
}

# Hang each new gate beside a start gate of its parent's branch, on the net that clocks that gate, so
# that it opens at the same time, and give it the same cell and the same buffer levels down to its
# registers, one last buffer for each eight of them, so that they arrive with that gate's registers
set tree_cells 0
foreach gate_name $new_gates {
  set gate [find_inst $gate_name]
  set flops {}
  dict for {name source} $clock_of {
    if {$source eq $gate_name} { lappend flops [find_inst $name] }
  }
  if {![llength $flops]} { fail "new gate $gate_name clocks no register" }
  foreach flop $flops {
    set place [connected_centre $flop {}]
    if {$place eq {}} { set place $centre }
    place_at $flop $place
  }
  set group_centre [centre_of $flops]

  set sibling ""
  if {[dict exists $beside $gate_name]} {
    set sibling [find_inst [dict get $beside $gate_name]]

    # A gate on the root clock goes beside the gate of the start registers that its registers load
    # through new logic, since those paths are short and want the same clock arrival for hold
    set readers [reader_gates $flops]
    if {[llength $readers]} { set sibling [find_inst [lindex $readers 0]] }
  } else {
    set sibling ""
    foreach net [leaf_nets [dict get $clock_of $gate_name]] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match ICG* [[$other getMaster] getName]]} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - [lindex $group_centre 0]) + abs($oy - [lindex $group_centre 1])}]
        if {$sibling eq "" || $distance < $sibling_distance} {
          set sibling $other
          set sibling_distance $distance
        }
      }
    }
  }
  if {$sibling eq ""} { fail "new gate $gate_name finds no gate beside which to hang" }
  dict set beside $gate_name [$sibling getName]
  $gate swapMaster [$sibling getMaster]
  [$gate findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  place_at $gate [$sibling getLocation]

  lassign [branch_depth $sibling] depth buffer_master
  set gclk [[$gate findITerm GCLK] getNet]
  set levels {}
  set net $gclk
  for {set level 1} {$level < $depth} {incr level} {
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] ${gate_name}_buffer_$level]
    lappend new_insts [$buffer getName]
    incr tree_cells
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${gate_name}_net_$level]
    [$buffer findITerm Y] connect $net
    place_at $buffer $group_centre
  }
  set flops [by_location $flops]
  for {set first 0} {$first < [llength $flops]} {incr first 8} {
    set group [lrange $flops $first [expr {$first + 7}]]
    set leaf $net
    if {$depth > 0} {
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] ${gate_name}_leaf_[expr {$first / 8}]]
      lappend new_insts [$buffer getName]
      incr tree_cells
      [$buffer findITerm A] connect $net
      set leaf [odb::dbNet_create $block ${gate_name}_leaf_net_[expr {$first / 8}]]
      [$buffer findITerm Y] connect $leaf
      place_at $buffer [centre_of $group]
    }
    foreach flop $group {
      [$flop findITerm CLK] connect $leaf
      dict set clock_leaf [$flop getName] [$leaf getName]
    }
  }
  puts "PEAK: new gate $gate_name ([[$gate getMaster] getName]) beside [$sibling getName], [llength $flops] registers \
    under $depth buffer levels"
}
# A start leaf takes at most four new registers. All thirty of peak_taken chose one leaf, whose eight
# start registers then had 38 loads over 40 um, and eight pins broke the clock-pin slew limit at TT
# (65.1 ps against 60) after the route. Beyond four, the leaf's new registers get twin leaf buffers
# instead: the leaf driver's cell on the leaf driver's input net, one for each eight registers, placed
# at their centre, so that they arrive as the leaf's start registers do.
set leaf_cap 4
set twin_cells 0
foreach leaf_name [lsort [dict keys $leaf_joins]] {
  set names [dict get $leaf_joins $leaf_name]
  set leaf [$block findNet $leaf_name]
  if {[llength $names] <= $leaf_cap} {
    foreach name $names {
      [[find_inst $name] findITerm CLK] connect $leaf
      dict set clock_leaf $name $leaf_name
    }
    continue
  }
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    fail "leaf $leaf_name takes [llength $names] new registers and has no buffer to copy"
  }
  set parent [[$driver findITerm A] getNet]
  set flops [by_location [lmap name $names {find_inst $name}]]
  for {set first 0} {$first < [llength $flops]} {incr first 8} {
    set group [lrange $flops $first [expr {$first + 7}]]
    set twin [odb::dbInst_create $block [$driver getMaster] eco_leaf_$twin_cells]
    lappend new_insts [$twin getName]
    [$twin findITerm A] connect $parent
    set twin_net [odb::dbNet_create $block eco_leaf_net_$twin_cells]
    [$twin findITerm Y] connect $twin_net
    place_at $twin [centre_of $group]
    incr twin_cells
    incr tree_cells
    foreach flop $group {
      [$flop findITerm CLK] connect $twin_net
      dict set clock_leaf [$flop getName] [$twin_net getName]
    }
  }
  puts "PEAK: [llength $names] new registers of leaf $leaf_name on [expr {([llength $flops] + 7) / 8}] twin leaf buffers\
    ([[$driver getMaster] getName]) beside [$driver getName]"
}

puts "PEAK: [dict size $clock_leaf] new registers on [llength [lsort -unique [dict values $clock_leaf]]] clock leaf nets, \
  $tree_cells new tree buffers"

# Take out the fill, legalize the new cells alone, and put back the fill that no new cell covers,
# so that the decap cells' shapes stay where detailed routing met them
proc legalize_new {} {
  set block [ord::get_db_block]
  set fillers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} continue
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::start_cells [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set spans {}
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      set old [dict get $::start_cells [$inst getName]]
      if {[lindex $old 0] eq [[$inst getMaster] getName] && [lrange $old 1 2] eq [$inst getLocation]} continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set refilled 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $spans $y]} {
      foreach span [dict get $spans $y] {
        if {[lindex $span 0] < $x_end && $x < [lindex $span 1]} {
          set covered 1
          break
        }
      }
    }
    if {$covered} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr refilled
  }
  puts "PEAK: [expr {[llength $fillers] - $refilled}] of [llength $fillers] fill cells left out under new cells"
}

legalize_new

# Put each new register on the scan chain of its clock domain, ahead of the nearest start register
# on its clock leaf, or else under its gate or clock port. It takes that register's shift input and
# scan enable, and its output becomes that register's shift input.
proc scan_flops_on {nets} {
  set flops {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      if {[[$inst findITerm SI] getNet] eq "NULL"} continue
      lappend flops $inst
    }
  }
  return $flops
}

set stitched 0
foreach name [lsort $new_flops] {
  set inst [find_inst $name]
  set candidates [scan_flops_on [list [$block findNet [dict get $clock_leaf $name]]]]
  if {![llength $candidates]} { set candidates [scan_flops_on [leaf_nets [dict get $clock_of $name]]] }
  if {![llength $candidates]} { set candidates [scan_flops_on [leaf_nets [dict get $clock_of $name] 1]] }
  if {![llength $candidates] && [dict exists $beside [dict get $clock_of $name]]} {
    set candidates [scan_flops_on [leaf_nets [dict get $beside [dict get $clock_of $name]] 1]]
  }
  if {![llength $candidates]} { fail "no scan register shares a clock with $name" }
  lassign [$inst getLocation] x y
  set next ""
  foreach candidate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates] {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$next eq "" || $distance < $next_distance} {
      set next $candidate
      set next_distance $distance
    }
  }
  set shift_in [$next findITerm SI]
  set shift_net [$shift_in getNet]
  set enable_net [[$next findITerm SE] getNet]
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block eco_scan_[regsub -all {[^A-Za-z0-9_]} $name _]]
    $output connect $net
  }
  $shift_in disconnect
  $shift_in connect [$output getNet]
  [$inst findITerm SI] connect $shift_net
  [$inst findITerm SE] connect $enable_net
  incr stitched
}
puts "PEAK: $stitched new registers stitched into the scan chains"

# Time the patched database on release 1.1's wires, and estimate from placement the wires of the nets
# that are new or whose pins changed, since the route step routes those again. read_spef drops what
# estimate_parasitics made before it: read alone, release 1.1's SPEF left 710 new nets with no wire and
# 229 changed nets with their old wires only, and the routed new paths then read up to 35 ps less hold
# slack than here. So each corner reads one file, release 1.1's SPEF with the estimate of those nets
# in place of their old wires (flow/spef_merge.py).
set_flow_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set estimated {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend estimated $name }
}
set handle [open $build/peak_1_estimated_nets.txt w]
puts $handle [join $estimated \n]
close $handle
estimate_parasitics -placement -spef_file $build/peak_1_estimate.spef
foreach corner {slow fast} {
  if {[catch {exec python3 $flow_dir/spef_merge.py --base $start_dir/final_$corner.spef \
      --estimate $build/peak_1_estimate_$corner.spef --nets $build/peak_1_estimated_nets.txt \
      --out $build/peak_1_wires_$corner.spef 2>@1} message]} { fail "SPEF merge at $corner: $message" }
  puts "PEAK: $corner: $message"
}
read_constraints_on_wires [list apply {{dir} {
  foreach corner {slow fast} { read_spef -corner $corner $dir/peak_1_wires_$corner.spef }
}} $build]
unset_case_analysis [get_ports {scan_en test_mode}]
apply_dont_use
report_stage peak_1_patched PEAK_PATCHED

# Size and buffer the new cells alone, with every start cell and net kept as it is
set new_nets {}
foreach name $new_insts {
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set new_nets [$net getName] 1 }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $pins_before [$net getName]] && ![dict exists $new_nets [$net getName]]} { $net setDoNotTouch 1 }
}
# Size only on setup, since a buffer on a path through start cells would change start nets. Hold
# repair puts buffers on new nets alone, so the start cells that load them are let go first.
repair_design -verbose
repair_timing -setup -setup_margin 20 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
repair_timing -hold -hold_margin 3 -setup_margin 20 -verbose
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Pad the new registers' hold to 8 ps with a buffer in front of the pin, where setup has room, as a
# margin for the routed wires against their estimate. Hold repair stops at the start paths that it
# cannot change, so it is not given that margin. With the estimate merged into the SPEF, a target of
# 15 ps took 48 pads (610 cells added, over the 600 allowed) and 8 ps took 20.
set hold_target 8
set padded 0
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  set pins {}
  set hold_slack {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend pins [get_full_name $pin]
      dict set hold_slack [get_full_name $pin] [get_property $path slack]
    }
  }
  set candidates {}
  foreach name $pins {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[dict exists $start_cells [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set setup [find_timing_paths -path_delay max -scenes slow -to $pin]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < 60} continue
    lappend candidates $name
  }
  foreach name $candidates {
    puts [format "PEAK:   hold pad on %s at %.1f ps" $name [dict get $hold_slack $name]]
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    incr padded
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$iterm getNet] getName] -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_hold_$padded \
      -net_name eco_hold_net_$padded
    incr count
  }
  puts "PEAK: hold round $round, $count buffers put in front of new registers"
  if {$count == 0} break
}

# Buffer each input port that new cells load, since release 1.1 reads every port through a buffer
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  set pins {}
  set insts {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $start_cells [$inst getName]]} continue
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lappend insts $inst
  }
  if {![llength $pins]} continue
  incr port_buffers
  lassign [centre_of $insts] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_port_$port_buffers \
    -net_name eco_port_net_$port_buffers
}
puts "PEAK: $port_buffers input ports that new cells load given a buffer"

legalize_new
report_stage peak_1_apply PEAK_APPLY

# List the nets whose pins changed, which the route step routes again
set changed {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend changed $name }
}
set handle [open $build/peak_1_nets.txt w]
puts $handle [join $changed \n]
close $handle

# Count the cells by kind
set added {}
set resized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isFiller]} continue
  if {![dict exists $start_cells [$inst getName]]} {
    dict incr added $master_name
  } elseif {[lindex [dict get $start_cells [$inst getName]] 0] ne $master_name} {
    incr resized
  }
}
set total 0
dict for {master_name count} $added { incr total $count }
set handle [open $build/peak_1_cells.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [dict exists $start_cells [$inst getName]]} continue
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
set missing 0
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} { incr missing }
}
puts "PEAK: cells_added $total, cells_resized $resized, cells_removed $missing, start cells without load [llength $removed], nets to route [llength $changed]"
foreach master_name [lsort [dict keys $added]] { puts "PEAK:   [dict get $added $master_name] $master_name" }

save_stage peak_1_apply
