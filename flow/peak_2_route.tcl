# Peak code ECO: route the nets whose pins changed, and no other

source [file join [file dirname [info script]] corners.tcl]

set route_start [clock seconds]
read_corner_views {slow fast}
read_db $build/peak_1_apply.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Read the nets that the apply step changed, and remove their old wires
set handle [open $build/peak_1_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
set changed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "changed net $name is not in the database" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend changed $net
}
puts "PEAK: [llength $changed] nets to route"

# Route again, too, every other net whose M1 or M2 guides cross a new cell: with its wires fixed, the
# new cells' pins found no access past them (3,173 markers after the first iteration)
set bin 5700
set cell_bins {}
set handle [open $build/peak_1_cells.txt]
foreach line [split [string trim [read $handle]] \n] {
  set inst [$block findInst [string range $line 0 [expr {[string first " " $line] - 1}]]]
  if {$inst eq "NULL"} { fail "new cell of $line is not in the database" }
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      dict lappend cell_bins $i,$j [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $handle
set changed_names {}
foreach net $changed { dict set changed_names [$net getName] 1 }
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_names [$net getName]] || [$net getWire] eq "NULL"} continue
  set hit 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M1 M2}} continue
    set box [$guide getBox]
    for {set i [expr {[$box xMin] / $bin}]} {!$hit && $i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {!$hit && $j <= [$box yMax] / $bin} {incr j} {
        if {![dict exists $cell_bins $i,$j]} continue
        foreach cell [dict get $cell_bins $i,$j] {
          lassign $cell x0 y0 x1 y1
          if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} break
  }
  if {!$hit} continue
  odb::dbWire_destroy [$net getWire]
  lappend changed $net
  dict set changed_names [$net getName] 1
  incr crossing
}
puts "PEAK: $crossing more nets whose M1 or M2 guides cross a new cell, [llength $changed] nets to route"

# Route them globally, with every other net's wires in place
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/peak_2_congestion.rpt

# Keep every other net's wires as they are: their wires are marked fixed, which the detailed router
# takes as obstructions and never routes again, and their guides are dropped
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_names [$net getName]]} continue
  $net clearGuides
  if {[$net getWire] eq "NULL"} continue
  $net setWireType FIXED
  lappend kept $net
}
puts "PEAK: [llength $kept] other nets kept as fixed wires"

# Route the changed nets in detail
detailed_route -output_drc $build/peak_2_route_drc.rpt -verbose 1
foreach net $kept { $net setWireType ROUTED }

proc markers {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
set unrouted 0
foreach net $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts [format "PEAK: %d routing markers, %d changed nets without wires, route took %.1f min" \
  [markers $build/peak_2_route_drc.rpt] $unrouted [expr {([clock seconds] - $route_start) / 60.0}]]
check_antennas -report_file $build/peak_2_antennas.rpt

save_stage peak_2_route
