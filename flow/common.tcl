# Session setup for every OpenROAD stage

source [file join [file dirname [info script]] platform.tcl]

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set build $::env(BUILD_DIR)
set design_json $::env(DESIGN_JSON)
set top [exec jq -r .top $design_json]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Stop the stage with a reason
proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc read_views {} {
  global tech_lef cell_lefs macro_lefs macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib [concat [cell_libs slow] $macro_libs] { read_liberty $lib }
}

proc read_checkpoint {name} {
  global build
  read_views
  read_db $build/$name.odb
}

# Read a mode's constraints, and stop on an error or a name that matches nothing
proc read_constraints {{mode func}} {
  global project_dir
  set sdc $project_dir/constraints/francolin_bic_$mode.sdc
  if {[catch {tee -variable text [list read_sdc $sdc]} message]} { fail "constraints: $message" }
  set unmatched [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)} $text]
  if {$unmatched} { fail "constraints: $unmatched names in $mode match nothing" }
}

proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out and grid analysis needs
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc apply_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells { set_dont_use [get_lib_cells -quiet */$pattern] }
}

# Return database objects in the order of their names, each once. Sorting the objects themselves
# orders them by the text of their handles, which holds their memory addresses and so changes from
# one run to the next: the tree stage of two builds from one placement hung its port groups in a
# different order, and their trees differed from there on.
proc by_name {objects} {
  set named {}
  foreach object $objects { dict set named [$object getName] $object }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc macro_insts {{master_name *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_name [$master getName]]} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "FLOW: wrote $build/$name.odb"
}

# With STEP_DUMPS set, write the database after a step of a stage, numbered in order, so that two
# runs of one stage from equal inputs can be compared step by step. It changes nothing in the design.
set step_count 0
proc dump_step {stage name} {
  global build step_count
  if {![info exists ::env(STEP_DUMPS)] || $::env(STEP_DUMPS) eq ""} return
  incr step_count
  file mkdir $build/steps
  set path [format "%s/steps/%s_%02d_%s.odb" $build $stage $step_count $name]
  write_db $path
  puts "FLOW: step $step_count of $stage, wrote $path"
}
