# Peak code ECO: timing and flavor swaps on the routed ECO database

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/clock_align.tcl

read_corner_views {slow fast}
read_db $build/peak_2_swept.odb
set block [ord::get_db_block]
source $flow_dir/peak_3_clock_slew.tcl

# Time the routed wires as peak_3_extract.tcl extracted them
read_constraints_on_wires [list apply {{file} {
  foreach corner {slow fast} { read_spef -corner $corner $file }
}} $build/peak_2_swept.spef]
unset_case_analysis [get_ports {scan_en test_mode}]
report_stage peak_3_input PEAK_ROUTED
report_clock_slew PEAK_ROUTED

# Keep the clock tree's flavors, as the release's ECO does
set clock_cells {}
foreach inst [concat [clock_drivers pix_clk] [clock_drivers fab_clk]] { dict set clock_cells [$inst getName] 1 }

proc allowed {master_name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $master_name]} { return 0 }
  }
  return 1
}

# Return the next faster (RVT to LVT to SLVT) flavor of a cell's master, or NULL
proc faster_master {inst} {
  set steps {R L L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> base flavor]} { return NULL }
  if {![dict exists $steps $flavor]} { return NULL }
  set name $base[dict get $steps $flavor]
  if {![allowed $name]} { return NULL }
  return [[ord::get_db] findMaster $name]
}

# Return the logic cells on the worst path to each endpoint that misses setup at the slow corner
# Sign-off extracts the wires again, so the swaps leave 5 ps of margin
set setup_margin 5
proc setup_path_insts {} {
  set found {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $::setup_margin -group_path_count 10000 \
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
  return [llength [find_timing_paths -path_delay max -scenes slow -slack_max $::setup_margin -group_path_count 10000 \
    -endpoint_path_count 1]]
}

# Return the drivers of the nets that break a slew limit: the timer's check, and the clock-path limit at
# the pins of the clock tree, which that check leaves out (peak_3_clock_slew.tcl)
proc slew_drivers {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set found [[$iterm getInst] getName] [$iterm getInst] }
    }
  }
  foreach inst [clock_slew_drivers] { dict set found [$inst getName] $inst }
  return [dict values $found]
}

set original {}

# Swap cells to their next faster flavor, keeping each one's first master, and return the count
proc swap_faster {insts} {
  set swapped 0
  foreach inst $insts {
    set faster [faster_master $inst]
    if {$faster eq "NULL"} continue
    if {![dict exists $::original [$inst getName]]} { dict set ::original [$inst getName] [$inst getMaster] }
    $inst swapMaster $faster
    incr swapped
  }
  return $swapped
}

# Swap the drivers of nets that break a slew limit to a faster flavor, which drives harder in the same
# footprint. A tree cell swapped here moves the clock arrival of the registers below it; the setup and
# hold rounds below time the paths with it.
for {set round 1} {$round <= 3} {incr round} {
  set swapped [swap_faster [slew_drivers]]
  puts "PEAK: slew round $round, $swapped drivers swapped to a faster flavor"
  if {$swapped == 0} break
}
# The slew swaps meet a limit, so they stay: the give-back below takes back the setup swaps alone, and the
# hold rounds after it mend what hold the slew swaps cost
set slew_swaps $original
set original {}
puts [format "PEAK: %d drivers on a faster flavor for slew; setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" \
  [dict size $slew_swaps] [lindex [corner_slack slow max] 0] [lindex [corner_slack fast min] 0]]
set hold_before [lindex [corner_slack fast min] 0]

# Swap the cells on the failing setup paths to faster flavors, a round at a time. A flavor has the
# same footprint and pins, so the routed wires stay as they are. The swaps are given back if they
# make hold at the fast corner fail, or fail further than it did.
for {set round 1} {$round <= 10} {incr round} {
  set misses [setup_misses]
  if {$misses == 0} break
  set swapped [swap_faster [setup_path_insts]]
  puts [format "PEAK: round %d, %d setup misses, worst %.1f ps, %d cells swapped to a faster flavor" \
    $round $misses [lindex [corner_slack slow max] 0] $swapped]
  if {$swapped == 0} break
}
set hold_worst [lindex [corner_slack fast min] 0]
if {$hold_worst < 0 && $hold_worst < $hold_before && [dict size $original]} {
  dict for {name master} $original { [$block findInst $name] swapMaster $master }
  puts [format "PEAK: hold read %.1f ps after the swaps, so every setup swap was given back" $hold_worst]
  set original {}
}
puts [format "PEAK: %d cells on a faster flavor for setup; setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" \
  [dict size $original] [lindex [corner_slack slow max] 0] [lindex [corner_slack fast min] 0]]

# Mend hold misses by swapping a cell of the failing path to its next slower flavor (SLVT to LVT to RVT),
# from the launch side, where the paths through the cell keep the setup margin; sign-off reads hold a
# few picoseconds worse than this extraction, hence the hold margin. A swap that costs setup is given back.
set hold_margin 4
proc slower_master {inst} {
  set steps {SL L L R}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> base flavor]} { return NULL }
  if {![dict exists $steps $flavor]} { return NULL }
  set name $base[dict get $steps $flavor]
  if {![allowed $name]} { return NULL }
  return [[ord::get_db] findMaster $name]
}
proc setup_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach path [find_timing_paths -path_delay max -scenes slow -through $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set slowed 0
set tried {}
for {set round 1} {$round <= 6} {incr round} {
  set chains {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 10000 \
      -endpoint_path_count 1] {
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $clock_cells [$inst getName]]} continue
      if {[lsearch -exact $names [$inst getName]] < 0} { lappend names [$inst getName] }
    }
    lappend chains [lrange $names 0 end-1]
  }
  if {![llength $chains]} break
  set count 0
  foreach names $chains {
    foreach name $names {
      set inst [$block findInst $name]
      if {[dict exists $tried $name]} continue
      set slower [slower_master $inst]
      if {$slower eq "NULL"} continue
      dict set tried $name 1
      set master [$inst getMaster]
      $inst swapMaster $slower
      if {[setup_through $inst] < $setup_margin} {
        $inst swapMaster $master
        continue
      }
      incr count
      incr slowed
      break
    }
  }
  puts [format "PEAK: hold round %d, %d paths under %d ps, worst %.1f ps, %d cells swapped to a slower flavor" \
    $round [llength $chains] $hold_margin [lindex [corner_slack fast min] 0] $count]
  if {$count == 0} break
}
puts [format "PEAK: %d cells on a slower flavor for hold; setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" \
  $slowed [lindex [corner_slack slow max] 0] [lindex [corner_slack fast min] 0]]

report_stage peak_3_swap PEAK_SWAP
report_clock_slew PEAK_SWAP
save_stage peak_3_swap
