# Timing ECO on the routed database

source [file join [file dirname [info script]] corners.tcl]

read_corner_views {slow fast}
read_db $build/8_finish.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports {scan_en test_mode}]
set_flow_rc
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Time on the extracted wires, each corner from its own file
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_finish_$corner.spef
}
report_stage 9_eco_start ECO_START

# Return each signal net's pins and their places, to find the nets that the repair touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $found]
  }
  return $pins
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [net_pins]
set placed {}
set locations {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed [$inst getName] [[$inst getMaster] getName] }
  dict set locations [$inst getName] [$inst getLocation]
}

# Repair slew, setup and hold on the extracted wires. Setup repair only sizes and swaps cells, since
# rebuffering a routed net stops on its global route (RSZ-0074).
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -verbose

# Take hold buffers off the setup paths that still fail, then repair hold again with setup margin.
# Hold repair at the tree had put some on a port net ahead of its fan-out, where they delay a gate
# enable that needs no hold delay.
set hold_buffers {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set name [regsub {/[^/]+$} [get_full_name $pin] {}]
    if {[string match hold* $name]} { lappend hold_buffers $name }
  }
}
set hold_buffers [lsort -unique $hold_buffers]
puts "ECO: [llength $hold_buffers] hold buffers on failing setup paths"
if {[llength $hold_buffers]} {
  remove_buffers {*}$hold_buffers
  repair_timing -hold -hold_margin 5 -setup_margin 20 -max_buffer_percent 5 -verbose
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -verbose
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose

# Lock the cells that kept their size, so that legalization moves only new and resized ones
set locked {}
dict for {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Unroute the nets whose pins changed or moved, then route them again
set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "ECO: $touched nets to route again"

# Unroute the neighbours of every new, resized or moved cell as well. Their kept wires can leave a
# pin without an access point once a cell beside it changes, which stops detailed routing (DRT-1231).
set halo [expr {round(1.0 * $dbu)}]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName] \
      && [dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} continue
  if {[[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  lappend changed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $changed {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr neighbours
      }
    }
    break
  }
}
puts "ECO: $neighbours more nets beside changed cells to route again"
if {[catch {global_route -end_incremental -congestion_report_file $build/9_eco_congestion.rpt} message]} {
  fail "incremental global route: $message"
}
detailed_route -output_drc $build/9_eco_drc.rpt -verbose 1
set violations 0
if {[file exists $build/9_eco_drc.rpt]} {
  set handle [open $build/9_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "ECO $violations detailed route violations"
global_connect

estimate_parasitics -global_routing
report_stage 9_eco ECO
save_stage 9_eco
