# Corners and stage reports after placement

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/pins.tcl

# Skip the timing groups that the fast and slow views of a few excluded cells name differently
suppress_message STA 1111

# Read each named corner as a scene of its own, so that repair sees setup at one and hold at the other
proc read_corner_views {corners} {
  global tech_lef cell_lefs macro_lefs macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
  }
}

# Worst and total negative slack in ps at one corner, max for setup and min for hold
proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# Read a stage's extracted parasitics, each corner from its own file
proc read_parasitics {stage corners} {
  global build
  foreach corner $corners { read_spef -corner $corner $build/${stage}_$corner.spef }
}

# Read the constraints once the session's wires are loaded, and load them again after. The SDC picks
# the register that the port budgets count from by its clock arrival as it is read, so without the
# clock nets' parasitics it picks one far from the mean. The timer also keeps the net models it built
# before the SDC's drivers and loads until the parasitics are loaded again.
proc read_constraints_on_wires {load} {
  set ::clock_tree_built 1
  uplevel #0 $load
  read_constraints
  uplevel #0 $load
}

# Write the path reports of the corners named, setup at the slow one and hold at the fast one
proc report_paths {stage label corners} {
  global build
  set figures {}
  if {"slow" in $corners} {
    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $build/${stage}_setup.rpt
    lassign [corner_slack slow max] worst total
    lappend figures [format "setup %.1f ps, TNS %.1f ps at the slow corner" $worst $total]
  }
  if {"fast" in $corners} {
    report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $build/${stage}_hold.rpt
    lassign [corner_slack fast min] worst total
    lappend figures [format "hold %.1f ps, TNS %.1f ps at the fast corner" $worst $total]
  }
  puts "$label [join $figures {; }]"
}

# Write a stage's path and limit reports. A stage whose paths are reported apart names no corners.
proc report_stage {stage label {corners {slow fast}}} {
  global build tap_cell
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_electrical.rpt
  report_clock_skew > $build/${stage}_skew.rpt

  # Count cells without taps and fill, and take utilization over the L as the floorplan does
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getName] eq $tap_cell || [$master isFiller] || [string match DECAP* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  lassign [notch_corner] notch_x notch_y
  set core [$block getCoreArea]
  set l_area [expr {([$core dx] * [$core dy] - ([$core xMax] - $notch_x) * double([$core yMax] - $notch_y)) / ($dbu * $dbu)}]
  puts [format "%s %d cells, %.1f um2 of cells, utilization over the L %.1f%%, SLVT %.1f%%" $label $cells $cell_area \
    [expr {100 * ($cell_area + $macro_area) / $l_area}] [expr {100.0 * $slvt / $cells}]]
  if {[llength $corners]} { report_paths $stage $label $corners }
  puts [format "%s slew %d, capacitance %d, fanout %d violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Repair hold at the input ports with more margin than elsewhere, by lowering their minimum budgets
# for the repair alone. Their paths end on port registers and chain heads whose extracted clock
# arrivals moved against the budgets' reference (hold -6.0 ps at FF in the closure run, after a
# 10 ps margin on estimated wires), while a margin on every path cost 5,300 buffers.
proc repair_input_hold {extra_ps hold_margin_ps} {
  set pix_inputs [get_ports {pix_in_* pix_rst_n gain_valid gain_data* stress_ready}]
  set fab_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready fab_rst_n}]
  foreach chain {0 1 2 3 4 5} { lappend pix_inputs [get_ports "scan_in\[$chain\]"] }
  foreach chain {6 7} { lappend fab_inputs [get_ports "scan_in\[$chain\]"] }
  set_input_delay {*}[at_mean_arrival pix_clk] -min [expr {-$extra_ps}] $pix_inputs
  set_input_delay {*}[at_mean_arrival fab_clk] -min [expr {-$extra_ps}] $fab_inputs
  repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 50 -max_buffer_percent 20 -verbose
}
