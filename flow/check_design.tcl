# Constraint, macro and supply checks on a placed database

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/pins.tcl

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc problem {message} {
  puts "CHECK FAIL: $message"
  incr ::failures
}

# Read the mode's constraints, which fails on any name that matches nothing
puts "CHECK: $mode constraints on $::env(CHECK_DB)"
read_constraints $mode
set_flow_rc
estimate_parasitics -placement

# Look for unconstrained endpoints, unclocked registers and loops, in func only because
# OpenSTA passes no edge through a clock gate whose test enable is held high in shift
if {$mode eq "func"} {
  tee -variable setup_text {check_setup -verbose}
  if {[string trim $setup_text] ne ""} { problem "check_setup is not clean in $mode" }
}

# Hold every macro inside the L, on the grid, and clear of the notch and of each other
puts "CHECK: macros"
lassign [notch_corner] notch_x notch_y
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} { problem "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "$name lies outside the core"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { problem "$name reaches into the notch" }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { problem "$name is off the manufacturing grid" }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      problem "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Connect supplies again and count supply pins left open
puts "CHECK: supplies"
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
  }
}
if {$open_pins} { problem "$open_pins supply pins are unconnected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { problem "power grid $net: $message" }
}

if {$failures} {
  puts "CHECK: $failures problems"
  exit 1
}
puts "CHECK PASS: $mode constraints, macros and supplies"
