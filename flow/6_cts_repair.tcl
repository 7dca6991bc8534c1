# Repair after the clock tree, on the tree written by 6_cts.tcl

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/clock_align.tcl

open_tree_session $build/6_cts_tree.odb
source $build/6_cts_tree.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_constraints_on_wires {estimate_parasitics -placement}
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
dump_step 6_cts read_tree

# Legalize the tree, then repair setup, with both corners in the session so that hold repair keeps setup
detailed_placement
estimate_parasitics -placement
dump_step 6_cts tree_legalized
repair_design
dump_step 6_cts repair_design
repair_timing -setup -setup_margin 10 -repair_tns 50 -verbose
dump_step 6_cts setup_repaired
detailed_placement
estimate_parasitics -placement
dump_step 6_cts setup_legalized

# Move the gates and buffers between taps again, since repair and legalization shift the tree's arrivals
puts "CTS: [size_clock_drivers $clock_slew_target_ps] clock drivers upsized after repair"
dump_step 6_cts sized_again
retap_items
puts "CTS: [remove_idle_buffers] tree buffers left without loads removed"
puts "CTS: [size_clock_drivers $clock_slew_target_ps] clock drivers upsized after the moves"
report_items
report_port_registers pix_clk $pix_ports_in $pix_ports_out 30
dump_step 6_cts retapped_again

# Read the constraints once more, since repair and the moves shift the mean that the budgets count from
read_constraints_on_wires {estimate_parasitics -placement}
unset_case_analysis [get_ports {scan_en test_mode}]

# Repair hold with margin for flat timing, and the SRAM pins' 50 ps of hold at every corner
repair_timing -hold -hold_margin 10 -setup_margin 50 -max_buffer_percent 20 -verbose
dump_step 6_cts hold_repaired
detailed_placement
check_placement -verbose
global_connect
dump_step 6_cts hold_legalized

estimate_parasitics -placement
report_stage 6_cts CTS
save_stage 6_cts
