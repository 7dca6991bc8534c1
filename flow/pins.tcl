# Pin placement by side

# Return {x y} of the notch's south-west corner, found as the hard blockage in the die's north-east corner
proc notch_corner {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      return [list [$box xMin] [$box yMin]]
    }
  }
  error "no notch blockage in the north-east corner"
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  return $names
}

proc place_block_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set core [$block getCoreArea]
  set margin [expr {[$core yMin] / double($dbu)}]
  lassign [notch_corner] notch_x notch_y
  set notch_x [expr {$notch_x / double($dbu)}]
  set notch_y [expr {$notch_y / double($dbu)}]

  # Gain pins sit over the channel between the gain banks, where ingest enters, stress pins between the macro groups
  set gain_west $notch_x
  set channel_west 0.0
  set channel_east $notch_x
  foreach inst [macro_insts fakeram_256x64] {
    set box [$inst getBBox]
    set gain_west [expr {min($gain_west, [$box xMin] / double($dbu))}]
    if {[$box xMax] / double($dbu) < $notch_x - 1.0} {
      set channel_west [expr {max($channel_west, [$box xMax] / double($dbu))}]
    } else {
      set channel_east [expr {min($channel_east, [$box xMin] / double($dbu))}]
    }
  }
  set acc_east 0.0
  foreach inst [macro_insts fakeram7_256x34] {
    set acc_east [expr {max($acc_east, [[$inst getBBox] xMax] / double($dbu))}]
  }

  set west [format "left:%.3f-%.3f" $margin $notch_y]
  set east [format "right:%.3f-%.3f" $margin $notch_y]
  set north_gain [format "top:%.3f-%.3f" $channel_west $channel_east]
  set north_stress [format "top:%.3f-%.3f" $acc_east $gain_west]
  set south_fabric [format "bottom:%.3f-%.3f" [expr {0.25 * $die_width}] [expr {0.60 * $die_width}]]
  set south_scan [format "bottom:%.3f-%.3f" [expr {0.60 * $die_width}] [expr {0.90 * $die_width}]]

  set_io_pin_constraint -region $west -pin_names [port_names {pix_clk pix_rst_n pix_in_*}]
  set_io_pin_constraint -region $east -pin_names [port_names {pix_out_*}]
  set_io_pin_constraint -region $north_gain -pin_names [port_names {gain_*}]
  set_io_pin_constraint -region $north_stress -pin_names [port_names {stress_*}]
  set_io_pin_constraint -region $south_fabric -pin_names [port_names {fab_clk fab_rst_n h*}]
  set_io_pin_constraint -region $south_scan -pin_names [port_names {scan_* test_mode}]
  place_pins -hor_layers M4 -ver_layers M5 \
    -exclude [format "top:%.3f-%.3f" $notch_x $die_width] \
    -exclude [format "right:%.3f-%.3f" $notch_y $die_height]
}
