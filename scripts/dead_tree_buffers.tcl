# Clock tree cells without a sink

set project_dir [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }

proc fail {message} {
  puts "DEAD FAIL: $message"
  exit 1
}

if {[catch {source $project_dir/flow/platform.tcl} message]} { fail "cannot read the platform settings: $message" }

# Read the cell functions and the database
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} { fail "CHECK_DB names no database" }
puts "DEAD: reading $::env(CHECK_DB)"
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs slow] $macro_libs] {
  if {[catch {read_liberty $lib} message]} { fail "cannot read $lib: $message" }
}
if {[catch {read_db $::env(CHECK_DB)} message]} { fail "cannot read $::env(CHECK_DB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $::env(CHECK_DB)" }

# Return the pin through which a tree cell passes the clock on, or "" for any other load. A buffer
# or inverter with no net on its output is a dummy load, while one whose output net has no load is
# a tree cell with nothing below it, so it is reported as dead.
proc tree_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[[$iterm getMTerm] getName] ne "CLK"} { return "" }
    return [$inst findITerm GCLK]
  }
  set cell [get_lib_cells -quiet $master]
  if {$cell eq ""} { error "no Liberty cell for $master" }
  if {![$cell is_buffer] && ![$cell is_inverter]} { return "" }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} { return $output }
  }
  error "[$inst getName] has no output pin"
}

# Return whether a load pin is a flop, latch or macro clock pin
proc real_sink {iterm} {
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  set pin [get_lib_pins -quiet $name]
  if {$pin eq ""} { error "no Liberty pin for $name" }
  return [get_property $pin is_register_clock]
}

# Count the real sinks below a net, and record every tree cell walked and every one with none below
proc walk {net clock} {
  set sinks 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr sinks }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [tree_output $iterm]
    if {$output eq ""} {
      if {[real_sink $iterm]} { incr sinks } else { dict incr ::loads $clock,other }
      continue
    }
    if {[$output getNet] eq "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      dict incr ::loads $clock,dummy
      continue
    }
    if {[dict exists $::walked $inst]} { error "[$inst getName] is reached twice" }
    dict set ::walked $inst $clock
    set count 0
    if {[$output getNet] ne "NULL"} { set count [walk [$output getNet] $clock] }
    if {$count == 0} { dict set ::dead $inst $clock }
    incr sinks $count
  }
  return $sinks
}

# Fail on any error from here on, so that a crash never reads as a pass
if {[catch {
  # Walk each clock from its port
  set walked {}
  set dead {}
  set summary {}
  set counts {}
  foreach clock {pix_clk fab_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} { fail "no port $clock in the database" }
    if {[$port getNet] eq "NULL"} { fail "port $clock drives no net" }
    set loads [dict create $clock,dummy 0 $clock,other 0]
    set sinks [walk [$port getNet] $clock]
    set cells [llength [lsearch -all -exact [dict values $walked] $clock]]
    set lost [llength [lsearch -all -exact [dict values $dead] $clock]]
    if {$cells == 0} { fail "no tree cells below $clock" }
    puts "DEAD: $clock: $cells tree cells, $sinks sinks, [dict get $loads $clock,dummy] dummy loads,\
      [dict get $loads $clock,other] other loads, $lost dead"
    lappend summary "$clock $lost of $cells"
    lappend counts "$clock $cells"
  }

  # List the dead cells
  set names {}
  foreach inst [dict keys $dead] { lappend names "[$inst getName] [[$inst getMaster] getName]" }
  foreach name [lsort -dictionary $names] { puts "DEAD:   $name" }
  if {[dict size $dead]} { fail "[dict size $dead] tree cells drive no sink ([join $summary {, }])" }
  puts "DEAD PASS: every tree cell drives a sink ([join $counts {, }] tree cells walked)"
} message]} { fail "stopped: $message" }
