# Synthesis figures

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $build/1_synth.v
link_design $top

# Count cells by kind and threshold
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops {}
set gates 0
set buffers 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { dict incr vt_count $vt }
  if {[string match DFF* $name] || [string match SDF* $name]} { lappend flops $inst }
  if {[string match ICG* $name]} { incr gates }
  if {[string match BUF* $name] || [string match TIE* $name]} { incr buffers }
}

# Find the flops whose clock comes from a clock gate
set gated 0
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      incr gated
      break
    }
  }
}

set flop_count [llength $flops]
set gated_pct [expr {$flop_count ? 100.0 * $gated / $flop_count : 0.0}]
set slvt_pct [expr {100.0 * [dict get $vt_count SL] / $cells}]
set report [list \
  "CELLS $cells standard cells ([expr {$cells - $buffers}] without buffers and ties), [llength [macro_insts]] macros" \
  [format "AREA %.1f um2 of cells, %.1f um2 of macros" $cell_area $macro_area] \
  [format "FLOPS %d, %d clock gates, %d flops gated (%.1f%%)" $flop_count $gates $gated $gated_pct] \
  [format "VT LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" \
    [dict get $vt_count L] [dict get $vt_count R] [dict get $vt_count SL] $slvt_pct]]
set handle [open $build/1_synth_cells.txt w]
foreach line $report {
  puts $line
  puts $handle $line
}
close $handle
