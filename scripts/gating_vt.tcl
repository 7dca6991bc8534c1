# Clock gating and SLVT share

set project_dir [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
source $project_dir/flow/platform.tcl

set min_gated_pct 92.0
set max_slvt_pct 28.0

proc fail {message} {
  puts "GATING FAIL: $message"
  exit 1
}

# Read the database in CHECK_DB, or a netlist with its top in CHECK_TOP
set input $project_dir/build/flow/5_place.odb
if {[info exists ::env(CHECK_DB)]} { set input $::env(CHECK_DB) }
if {![file isfile $input]} { fail "$input is missing" }
puts "GATING: reading $input"
switch -glob -- $input {
  *.odb { set status [catch {read_db $input} message] }
  *.v {
    set top francolin_bic
    if {[info exists ::env(CHECK_TOP)]} { set top $::env(CHECK_TOP) }
    set status [catch {
      read_lef $tech_lef
      foreach lef $cell_lefs { read_lef $lef }
      read_verilog $input
      link_design $top
    } message]
  }
  default { fail "$input is neither a database nor a netlist" }
}
if {$status} { fail "cannot read $input: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $input" }

# Follow a clock net back through buffers and inverters, and return GCLK or the net where the trace stops
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name] && [[$driver getMTerm] getName] eq "GCLK"} { return GCLK }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} { return [$net getName] }
    set input_pin [$inst findITerm A]
    if {$input_pin eq "NULL" || [$input_pin getNet] eq "NULL"} { fail "[$inst getName] ($master_name) has no input net on A" }
    set net [$input_pin getNet]
  }
  fail "clock trace from [$net getName] is deeper than 64 cells"
}

# Classify every standard cell
set cells 0
set slvt 0
set flops 0
set gated 0
array set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name]} { fail "[$inst getName] has an unknown master $name" }
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $name]} continue
  incr flops
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { fail "flop [$inst getName] has no clock net" }
  set source [clock_source [$clock_pin getNet]]
  if {$source eq "GCLK"} {
    incr gated
  } else {
    incr ungated($source)
  }
}
if {$flops == 0} { fail "no flops in $input" }
puts "GATING: $cells standard cells, $slvt SLVT, $flops flops, $gated behind a clock gate"
foreach source [lsort [array names ungated]] {
  puts "GATING: $ungated($source) ungated flops clocked from $source"
}

# Compare with the targets
set gated_pct [expr {100.0 * $gated / $flops}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "FIGURE clock_gated_pct %.2f" $gated_pct]
puts [format "FIGURE slvt_pct %.2f" $slvt_pct]
set failures 0
if {$gated_pct < $min_gated_pct} {
  puts [format "GATING FAIL: %.2f%% of flops behind a clock gate, below %.0f%%" $gated_pct $min_gated_pct]
  incr failures
}
if {$slvt_pct > $max_slvt_pct} {
  puts [format "GATING FAIL: %.2f%% of cells are SLVT, above %.0f%%" $slvt_pct $max_slvt_pct]
  incr failures
}
if {$failures} { exit 1 }
puts "GATING PASS"
