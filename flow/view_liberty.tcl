# Liberty view at one corner

source [file join [file dirname [info script]] corners.tcl]

set corner $::env(VIEW_CORNER)
set final [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : $build}]

# Load one corner only, since with several loaded every view gets the slow clock-to-output
read_corner_views [list $corner]
read_db $final/final.odb
set ::clock_tree_built 1
read_spef -corner $corner $final/final_$corner.spef

# Read the constraints with the clock ports undriven. write_timing_model would add the driving
# cell's delay to every arc, and set_drive 0 afterwards leaves the driving cell in place.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set driven [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $driven} {
      lappend ports $port
    } else {
      lappend ::undriven [get_full_name $port]
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_constraints func
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
if {![info exists undriven] || "pix_clk" ni $undriven || "fab_clk" ni $undriven} {
  fail "the driving cell of a clock port did not pass through the filter, so it may still be in place"
}
puts "VIEWS: $corner: read the constraints without a driving cell on [join [lsort -unique $undriven] {, }]"

# Read the parasitics again, since port loads set after them are timed wrongly until then
read_spef -corner $corner $final/final_$corner.spef

# Record the registers' mean clock arrival, which the port budgets count from
set arrivals {}
foreach clock {pix_clk fab_clk} {
  lappend arrivals [format "%s %.1f ps" $clock [mean_clock_arrival $clock]]
}
puts "VIEWS: $corner: mean clock arrival at the registers: [join $arrivals {, }]"

# Read the figures behind the model's arcs: setup and hold slack at the ports, and clock latency at
# the registers
proc port_figures {} {
  set figures {}
  foreach port [all_inputs -no_clocks] {
    foreach {quantity property} {setup_rise slack_max_rise setup_fall slack_max_fall hold_rise slack_min_rise hold_fall slack_min_fall} {
      dict set figures [get_full_name $port] $quantity [get_property $port $property]
    }
  }
  foreach port [all_outputs] {
    set pin [sta::get_port_pin_error port $port]
    foreach {quantity property} {setup_rise slack_max_rise setup_fall slack_max_fall hold_rise slack_min_rise hold_fall slack_min_fall} {
      dict set figures [get_full_name $port] $quantity [get_property $pin $property]
    }
  }
  tee -quiet -variable text {report_clock_latency -digits 5}
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set port [get_full_name [get_property [get_clocks $clock] sources]]
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from edge]} {
      if {$from ne $edge} { fail "$clock reaches its registers inverted, which the view's clock tree figures leave out" }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      dict set figures $port min_$edge $early
      dict set figures $port max_$edge $late
    }
  }
  foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    if {![dict exists $figures $port max_fall]} { fail "report_clock_latency gave no latency for [get_name $clock]" }
  }
  return $figures
}

# Return the late and early delay of an SRAM from its clock to its first output
proc sram_delays {inst} {
  set clock_pin [get_pins [get_full_name $inst]/clk]
  set output_pin [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  return [lmap side {max min} {
    expr {[get_property $output_pin arrival_${side}_rise] - [get_property $clock_pin arrival_${side}_rise]}
  }]
}

set sram [lindex [get_cells -hierarchical -filter "ref_name == [lindex $macro_masters 0]"] 0]
set derated [port_figures]
set sram_derated [sram_delays $sram]

# Remove every derate, the SRAM cells' own included. write_timing_model drops them in any case, so the
# figures without them are the ones that the model's arcs were made from.
unset_timing_derate
set underated [port_figures]
set sram_underated [sram_delays $sram]

# Check that the derates are gone, by the inputs' slack and by the SRAM's late and early delay
set moved 0
set inputs 0
dict for {port quantities} $derated {
  if {![dict exists $quantities setup_rise]} continue
  incr inputs
  if {[dict get $quantities setup_rise] != [dict get $underated $port setup_rise]} { incr moved }
}
lassign $sram_derated late early
lassign $sram_underated late_underated early_underated
if {!$moved || $late - $early < 1.0 || abs($late_underated - $early_underated) > 0.01} {
  fail "the derates were not reset: setup slack moved on $moved ports, SRAM late and early [format "%.2f %.2f" $late_underated $early_underated] ps"
}
puts [format "VIEWS: %s: without the derates, setup slack moved on %d of %d ports, and [get_full_name $sram] clock to output went from %.1f ps late and %.1f ps early to %.1f ps" \
  $corner $moved $inputs $late $early $late_underated]

# Write the figures for scripts/view_derates.py, which moves the model's arcs by them
set figures_file $build/views_${corner}_figures.tsv
set handle [open $figures_file w]
puts $handle "port\tquantity\tderated\tunderated"
dict for {port quantities} $derated {
  dict for {quantity value} $quantities {
    puts $handle "$port\t$quantity\t$value\t[dict get $underated $port $quantity]"
  }
}
close $handle

set model $build/views_${corner}_model.lib
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $model

# Put the generator and the mean arrivals at the head of the file
set handle [open $model]
set text [read $handle]
close $handle
set handle [open $model w]
puts $handle "/* Generated by make views (flow/view_liberty.tcl) from the final database; do not edit. */"
puts $handle "/* Mean clock arrival at the registers, $corner corner: [join $arrivals {, }] */"
puts -nonewline $handle $text
close $handle
puts "VIEWS: $corner: wrote the model without derates to $model and its figures to $figures_file"
