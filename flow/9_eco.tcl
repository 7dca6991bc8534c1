# Timing and leakage ECO by cell flavor

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/clock_align.tcl

set stage_start [clock seconds]
read_corner_views {slow fast typical}

# Start from the routing repair where it finished, and extract its new wires as the finish stage does
if {[file exists $build/9_eco_routed.odb]} {
  read_db $build/9_eco_routed.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/9_eco_routed.spef
  set spef_files [dict create slow 9_eco_routed.spef fast 9_eco_routed.spef]
  puts "ECO: flavor swaps start from the routing repair's database"
} else {
  read_db $build/8_finish.odb
  set spef_files [dict create slow 8_finish_slow.spef fast 8_finish_fast.spef]
  puts "ECO: flavor swaps start from the finish database"
}

set_flow_rc
apply_dont_use

# Read the wires before the constraints, which choose the register that port budgets count from.
# Extraction has one set of rules, so the typical corner, which only gives power, takes the slow file.
dict set spef_files typical [dict get $spef_files slow]
read_constraints_on_wires [list apply {{files} {
  dict for {corner file} $files { read_spef -corner $corner $::build/$file }
}} $spef_files]
unset_case_analysis [get_ports {scan_en test_mode}]
report_stage 9_eco_input ECO_INPUT

set block [ord::get_db_block]

# Keep the clock tree's flavors, which the input port paths reach through the reference register's clock
set clock_cells {}
foreach inst [concat [clock_drivers pix_clk] [clock_drivers fab_clk]] { dict set clock_cells [$inst getName] 1 }

proc allowed {master_name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $master_name]} { return 0 }
  }
  return 1
}

# Return the next faster (RVT to LVT to SLVT) or slower flavor of a cell's master, or NULL
proc flavor_master {inst direction} {
  set steps [expr {$direction eq "faster" ? {R L L SL} : {SL L L R}}]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> base flavor]} { return NULL }
  if {![dict exists $steps $flavor]} { return NULL }
  set name $base[dict get $steps $flavor]
  if {![allowed $name]} { return NULL }
  return [[ord::get_db] findMaster $name]
}

# Return the logic cells on the worst path to each endpoint that misses its check at a corner. Flops
# keep the flavor that synthesis gave them.
proc path_insts {delay scene} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 10000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $::clock_cells [$inst getName]]} continue
      if {![[$inst getMaster] isSequential]} { dict set found [$inst getName] $inst }
    }
  }
  return [dict values $found]
}

proc setup_misses {} {
  return [llength [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 10000 \
    -endpoint_path_count 1]]
}

# Swap the cells on the failing setup paths to faster flavors, a round at a time. A flavor has the
# same footprint and pins, so the routed wires stay as they are.
set original {}
for {set round 1} {$round <= 20} {incr round} {
  set misses [setup_misses]
  if {$misses == 0} break
  set swapped 0
  foreach inst [path_insts max slow] {
    set faster [flavor_master $inst faster]
    if {$faster eq "NULL"} continue
    if {![dict exists $original [$inst getName]]} { dict set original [$inst getName] [$inst getMaster] }
    $inst swapMaster $faster
    incr swapped
  }
  puts [format "ECO: round %d, %d setup misses, worst %.1f ps, %d cells swapped to a faster flavor" \
    $round $misses [lindex [corner_slack slow max] 0] $swapped]
  if {$swapped == 0} break
}

# Give a swapped cell its first flavor back where a hold check now fails through it
set restored 0
foreach inst [path_insts min fast] {
  if {![dict exists $original [$inst getName]]} continue
  $inst swapMaster [dict get $original [$inst getName]]
  dict unset original [$inst getName]
  incr restored
}
puts [format "ECO: %d cells on a faster flavor, %d given back for hold; %d setup misses left" \
  [dict size $original] $restored [setup_misses]]

# Return a cell's worst slack over its outputs at the slow (max) or fast (min) corner, which is the
# worst of every path through the cell
proc cell_slack {outputs side} {
  set slack 1e9
  foreach pin_name $outputs {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} { return -1e9 }
    set slack [expr {min($slack, [get_property $pin slack_$side])}]
  }
  return $slack
}

# A setup miss at a clock gate's enable is a gating check, which the rounds above cannot close once
# its logic is on the fastest flavor, since the gate is a clock cell. A faster flavor of the gate has
# a shorter enable setup time (ICGx5 at SS: 64.4 ps on RVT), but it also clocks the gate's branch
# earlier, by 11.8 ps at SS from RVT to LVT, which took the port skew at SS to 47.6 ps against its
# 47.05 ps limit in the builds of 4fc2b54. So the branch's last buffers, which drive its registers,
# step one flavor slower to give that time back, and the steps are kept only where the enable's setup
# slack rises, neither the worst setup slack at the slow corner nor the worst hold slack at the fast
# corner falls, and the branch's registers stay within the span of arrivals at the slow corner that
# they had, give or take 2 ps. In the builds of 4db4e3f, gain_data[63] into the port-group gate _92508_ missed by
# 1.8 ps.
proc gate_enable_misses {} {
  set gates {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 10000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} { dict set gates [$inst getName] $inst }
  }
  return [by_name [dict values $gates]]
}

# Return the buffers of a gate's branch that drive its registers, and the registers' clock pins
proc gate_branch {gate} {
  set buffers {}
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_state_cell $inst] && ![regexp {^ICG} [[$inst getMaster] getName]]} {
        set drives_register 1
        lappend pins $iterm
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_register && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend buffers [$driver getInst]
    }
  }
  return [list [by_name $buffers] $pins]
}

# Return the earliest and latest clock arrival at the slow corner over a list of clock pins
proc arrival_range {pins} {
  set early 1e9
  set late -1e9
  foreach iterm $pins {
    set arrival [pin_arrival $iterm]
    if {$arrival eq ""} continue
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}
set gates_faster 0
set gates_kept_back 0
for {set round 1} {$round <= 2} {incr round} {
  set stepped 0
  foreach inst [gate_enable_misses] {
    set faster [flavor_master $inst faster]
    if {$faster eq "NULL"} continue
    sta::arrivals_invalid
    lassign [corner_slack slow max] setup_before
    lassign [corner_slack fast min] hold_before
    set enable_before [cell_slack [list [$inst getName]/ENA] max]
    lassign [gate_branch $inst] buffers pins
    lassign [arrival_range $pins] early_before late_before
    set steps [list $inst [$inst getMaster]]
    $inst swapMaster $faster
    foreach buffer $buffers {
      set slower [flavor_master $buffer slower]
      if {$slower eq "NULL"} continue
      lappend steps $buffer [$buffer getMaster]
      $buffer swapMaster $slower
    }
    sta::arrivals_invalid
    lassign [corner_slack slow max] setup_after
    lassign [corner_slack fast min] hold_after
    set enable_after [cell_slack [list [$inst getName]/ENA] max]
    lassign [arrival_range $pins] early_after late_after
    set text [format "enable %.1f to %.1f ps, setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d buffers slower, registers %.1f to %.1f ps, were %.1f to %.1f ps" \
      $enable_before $enable_after $setup_before $setup_after $hold_before $hold_after [expr {[llength $steps] / 2 - 1}] \
      $early_after $late_after $early_before $late_before]
    if {$enable_after <= $enable_before || $setup_after < $setup_before || $hold_after < $hold_before
        || $early_after < $early_before - 2.0 || $late_after > $late_before + 2.0} {
      foreach {cell master} $steps { $cell swapMaster $master }
      incr gates_kept_back
      puts "ECO: gate [$inst getName] kept on [[$inst getMaster] getName]: $text"
      continue
    }
    puts "ECO: gate [$inst getName] to [$faster getName]: $text"
    incr gates_faster
    incr stepped
  }
  if {$stepped == 0} break
}
puts [format "ECO: %d clock gate steps to a faster flavor, %d kept back; %d setup misses left" \
  $gates_faster $gates_kept_back [setup_misses]]

# Standard-cell leakage in uW at the typical corner, without the SRAMs
proc cell_leakage {} {
  set power [sta::design_power [sta::find_scene typical]]
  return [expr {1e6 * ([lindex $power 2] - [lindex $power 18])}]
}

# Find the logic cells that may take a slower flavor. Cells of the clock tree and clock gates, flops,
# ties and dont_touch cells keep theirs.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isSequential] || [$inst isDoNotTouch]} continue
  if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName]] || [regexp {^(TIE|TAPCELL|ICG)} [$master getName]]} continue
  set outputs {}
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { set clock 1 }
    if {[$iterm isOutputSignal]} { lappend outputs [$inst getName]/[[$iterm getMTerm] getName] }
  }
  if {$clock || $outputs eq ""} continue
  dict set candidates [$inst getName] $outputs
}
report_power -scene typical > $build/9_eco_input_power.rpt
set leakage_before [cell_leakage]

# Worst slew at the loads of a cell's outputs, over the corners loaded
proc load_slew {outputs} {
  set worst 0.0
  foreach pin_name $outputs {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} { return 1e9 }
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

# Recover leakage in passes from the largest slack down, so that cells on paths with less slack see
# the earlier swaps. A swap stays only where every path through the cell keeps 15 ps of setup slack
# at the slow corner and 5 ps of hold slack at the fast one, or its hold slack before, and its loads
# stay 10 ps below the library's 320 ps slew limit. Without the slew bound, closure run C's swaps
# left 33 pins at up to 324 ps, behind fanout buffers of 40 loads.
# Return the names of the swapped cells that lie on, or load a net of, a path below the floor at the
# slow (setup) or fast (hold) corner, in name order
proc swaps_near_paths {swapped setup_floor hold_floor} {
  set near {}
  foreach {delay scene floor} [list max slow $setup_floor min fast $hold_floor] {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $floor -group_path_count 10000 \
        -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          set name [[[sta::sta_to_db_pin $pin] getInst] getName]
          if {[dict exists $swapped $name]} { dict set near $name 1 }
        }
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
          set name [[[sta::sta_to_db_pin $load] getInst] getName]
          if {[dict exists $swapped $name]} { dict set near $name 1 }
        }
      }
    }
  }
  return [lsort [dict keys $near]]
}

set setup_margin 15.0
set hold_margin 5.0
set slew_ceiling 310.0
lassign [corner_slack slow max] setup_start
lassign [corner_slack fast min] hold_start
set kept {}
set to_lvt 0
set to_rvt 0
foreach threshold {150 80 40 25} {
  set swapped {}
  set hold_before {}
  dict for {name outputs} $candidates {
    if {[dict exists $kept $name] || [cell_slack $outputs max] < $threshold} continue
    set inst [$block findInst $name]
    set slower [flavor_master $inst slower]
    if {$slower eq "NULL"} continue
    dict set swapped $name [$inst getMaster]
    dict set hold_before $name [cell_slack $outputs min]
  }
  dict for {name master} $swapped {
    [$block findInst $name] swapMaster [flavor_master [$block findInst $name] slower]
  }

  # Give back each swap whose cell now lies on a path below a margin, until none does
  set given_back 0
  for {set check 1} {$check <= 5} {incr check} {
    set undo {}
    dict for {name master} $swapped {
      set outputs [dict get $candidates $name]
      set hold_floor [expr {min($hold_margin, [dict get $hold_before $name])}]
      if {[cell_slack $outputs max] < $setup_margin || [cell_slack $outputs min] < $hold_floor
          || [load_slew $outputs] > $slew_ceiling} { lappend undo $name }
    }
    if {![llength $undo]} break
    foreach name $undo {
      [$block findInst $name] swapMaster [dict get $swapped $name]
      dict unset swapped $name
      dict set kept $name 1
      incr given_back
    }
  }

  # A swap can lower a path off its own cells, since a flavor's input pins load the net that drives
  # them differently. Where the worst slack at either corner fell by more than half a picosecond, give
  # back first the swaps whose cells lie on or load a net of a path now below that floor, then the
  # whole pass if that is not enough. Search the worst slack afresh, since after thousands of swaps
  # the incremental figure read -2224 ps where the paths gave -33 ps. In the builds of 0a78eb8, whose
  # passes start at +2.9 ps, the whole pass above 80 ps went back (3,303 cells).
  set setup_floor [expr {min($setup_start, $setup_margin) - 0.5}]
  set pass_hold_floor [expr {min($hold_start, $hold_margin) - 0.5}]
  for {set check 1} {$check <= 5} {incr check} {
    sta::arrivals_invalid
    lassign [corner_slack slow max] setup_now
    lassign [corner_slack fast min] hold_now
    if {$setup_now >= $setup_floor && $hold_now >= $pass_hold_floor} break
    set undo [swaps_near_paths $swapped $setup_floor $pass_hold_floor]
    puts [format "ECO: leakage pass above %d ps, check %d: setup %.1f ps, hold %.1f ps, %d swaps near the paths below the floor given back" \
      $threshold $check $setup_now $hold_now [llength $undo]]
    if {![llength $undo]} break
    foreach name $undo {
      [$block findInst $name] swapMaster [dict get $swapped $name]
      dict unset swapped $name
      dict set kept $name 1
      incr given_back
    }
  }
  sta::arrivals_invalid
  lassign [corner_slack slow max] setup_now
  lassign [corner_slack fast min] hold_now
  if {$setup_now < min($setup_start, $setup_margin) - 0.5 || $hold_now < min($hold_start, $hold_margin) - 0.5} {
    dict for {name master} $swapped {
      [$block findInst $name] swapMaster $master
      dict set kept $name 1
      incr given_back
    }
    set swapped {}
  }
  dict for {name master} $swapped {
    if {[string match *_SL [$master getName]]} { incr to_lvt } else { incr to_rvt }
  }
  puts [format "ECO: leakage pass above %d ps of slack, %d cells to a slower flavor, %d given back" $threshold \
    [expr {[dict size $swapped] + $given_back}] $given_back]
}
set leakage_after [cell_leakage]
puts [format "ECO: %d steps from SLVT to LVT and %d from LVT to RVT, cell leakage %.1f uW to %.1f uW at TT (%.1f%%)" \
  $to_lvt $to_rvt $leakage_before $leakage_after [expr {100.0 * ($leakage_after - $leakage_before) / $leakage_before}]]

# Name the ERROR clear's history registers as the RTL does. Synthesis names the twelve bits of the
# unpacked array recent_events[0][0] to [0][11], so the RTL comparison took element 0 for all three
# (closure run C: recent_events[0] differs, elements 1 and 2 without a partner). Each element's D
# must come from the element before it, or the stage stops.
proc history_register {element bit} {
  return [[ord::get_db_block] findInst "u_status.recent_events\\\[$element\\\]\\\[$bit\\\]_reg"]
}
proc reaches_d {inst source} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[$iterm getInst] eq $source} { return 1 }
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return 0
}
if {[history_register 0 11] ne "NULL" && [history_register 1 0] eq "NULL"} {
  set renames {}
  for {set bit 4} {$bit < 12} {incr bit} {
    set inst [history_register 0 $bit]
    if {$inst eq "NULL" || ![reaches_d $inst [history_register 0 [expr {$bit - 4}]]]} {
      fail "bit $bit of the history register recent_events does not follow bit [expr {$bit - 4}]"
    }
    lappend renames $inst [expr {$bit / 4}] [expr {$bit % 4}]
  }
  foreach {inst element bit} $renames {
    $inst rename "u_status.recent_events\\\[$element\\\]\\\[$bit\\\]_reg"
  }
  puts "ECO: [expr {[llength $renames] / 3}] history registers named after their RTL elements"
}

sta::arrivals_invalid
report_stage 9_eco ECO
report_power -scene typical > $build/9_eco_power.rpt
puts [format "ECO: flavor stage took %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
save_stage 9_eco
