# Peak code ECO: the clock-path slew limit at the pins of the clock tree
#
# The constraints limit clock-path slew with set_max_transition -clock_path (90 ps, derived in the
# specification's Clocking section). The timer's own slew check leaves that limit out: on release 1.1's
# tree database, with the limit lowered to 40 ps, report_check_types -max_slew listed no pin and
# sta::max_slew_violation_count stayed 0, while a 40 ps limit on the design counted 70,950 pins. So the
# swaps hold every pin of the tree to the limit here, as the clock report (scripts/clock_report.tcl)
# reads it: slew_max at each pin of each net that the tree drives.
#
# Source this before the constraints are read, since it records the limits as the constraints set them.

set clock_slew_limits {}
if {![llength [info commands ::sta::constrained_slew_limit_clk]]} {
  rename ::sta::set_slew_limit_clk ::sta::constrained_slew_limit_clk
}
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set name [get_name $clock]
    set limit [expr {$slew * 1e12}]
    if {![dict exists $::clock_slew_limits $name] || $limit < [dict get $::clock_slew_limits $name]} {
      dict set ::clock_slew_limits $name $limit
    }
  }
  constrained_slew_limit_clk $clock $rise_fall $path_type $min_max $slew
}

# Return the nets of the tree of a clock: the port's net and every net that a tree cell drives
proc clock_tree_nets {clock_port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $clock_port] getNet]]
  foreach inst [clock_drivers $clock_port] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  return $nets
}

# Return the tree pins over their clock's slew limit, as {slew pin_name driver_name} sorted worst first
proc clock_slew_over {} {
  set over {}
  foreach clock {pix_clk fab_clk} {
    if {![dict exists $::clock_slew_limits $clock]} { error "the constraints set no clock-path slew limit on $clock" }
    set limit [dict get $::clock_slew_limits $clock]
    foreach net [clock_tree_nets $clock] {
      set driver [$net getName]
      set pins {}
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
        lappend pins $name
      }
      foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "the timer has no pin $name of clock net [$net getName]" }
        set slew [get_property $pin slew_max]
        if {$slew > $limit} { lappend over [list $slew $name $driver] }
      }
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# Return the cells that drive a tree net with a pin over the limit
proc clock_slew_drivers {} {
  set block [ord::get_db_block]
  set found {}
  foreach entry [clock_slew_over] {
    set inst [$block findInst [lindex $entry 2]]
    if {$inst ne "NULL"} { dict set found [$inst getName] $inst }
  }
  return [dict values $found]
}

proc report_clock_slew {label} {
  set over [clock_slew_over]
  dict for {clock limit} $::clock_slew_limits {
    puts [format "%s clock-path slew limit %.1f ps on %s" $label $limit $clock]
  }
  puts [format "%s %d clock tree pins over the clock-path slew limit" $label [llength $over]]
  foreach entry [lrange $over 0 9] {
    lassign $entry slew name driver
    puts [format "%s over the limit, %s %.1f ps, net driven by %s" $label $name $slew $driver]
  }
  return [llength $over]
}
