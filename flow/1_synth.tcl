# Synthesis

yosys -import
source [file join [file dirname [info script]] platform.tcl]

set design_json $::env(DESIGN_JSON)
set build $::env(BUILD_DIR)
set top [exec jq -r .top $design_json]
set sources [exec jq -r {.files[]} $design_json]
set include_dirs [exec jq -r {(.inc // [])[]} $design_json]
set defines [exec jq -r {(.defines // [])[]} $design_json]
set period_ps [expr {round(1000 * [exec jq -r {.clocks[] | select(.port == "pix_clk") | .period_ns} $design_json])}]

# Unpack the slow corner's Liberty for ABC
file mkdir $build/lib
set slow_libs {}
foreach lib [concat [cell_libs slow] $macro_libs] {
  set plain $build/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} { set plain $build/lib/[file tail $lib] }
  if {![file exists $plain]} {
    if {[file extension $lib] eq ".gz"} { exec gzip -dc $lib > $plain } else { file copy $lib $plain }
  }
  lappend slow_libs $plain
}
set seq_lib [lsearch -inline $slow_libs *SEQ_${primary_vt}_SS*]

# Read cells and SRAMs as black boxes
foreach lib $slow_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Elaborate the RTL
set slang_args [list --keep-hierarchy --top $top -D SYNTHESIS]
foreach dir $include_dirs { lappend slang_args -I $dir }
foreach define $defines { lappend slang_args -D $define }
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top

# Drop assertions and prints, which map to no gates
chformal -remove
delete {t:$print}

# Drop simulation assertions, which have no gates
chformal -remove

# Mark synchronizer flops so that scan chains can keep their first stage off a chain end
setattr -set scan_sync_stage 1 {sync_2ff*/t:$*dff*}

# Map to generic gates, adders in Kogge-Stone form, without ABC yet
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v

# Turn load enables into clock gates, with the test enable tied low until scan
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 2

# Name each flop after the net it drives
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops and logic
set dont_use_args {}
foreach cell $synth_dont_use_cells { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $slow_libs {
  if {[string match *fakeram* $lib]} continue
  lappend liberty_args -liberty $lib
}
# Map for delay, aiming at the share of the cycle left after derate, uncertainty and flop overhead
set abc_target_ps [expr {round($period_ps / 1.05 - 28 - 90)}]
setundef -zero
abc -D $abc_target_ps -script [file join [file dirname [info script]] abc_delay.script] \
  -constr $constraints {*}$liberty_args {*}$dont_use_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
check -assert -mapped

# Write the netlist and the list of synchronizer flops
tee -o $build/1_synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
set handle [open $build/1_synth_sync.txt w]
foreach name [tee -q -s result.string select -list a:scan_sync_stage] {
  puts $handle [regsub {^[^/]*/} $name {}]
}
close $handle
