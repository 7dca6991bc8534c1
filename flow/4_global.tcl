# Global placement and scan

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/pins.tcl
source $flow_dir/scan.tcl

read_checkpoint 3_power
read_constraints
set_flow_rc
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Swap in scan flops ahead of placement, so that it sees their area
swap_scan_flops

# Give each constant load its own tie cell, since synthesis leaves one tie for the whole block
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high_cell/H]
global_connect

# Place roughly, then put each pin beside its logic inside its side's range
set density 0.68
global_placement -skip_io -density $density
place_block_pins
global_placement -timing_driven -routability_driven -density $density

# Stitch the chains by location
stitch_scan_chains {pix_clk {0 1 2 3 4 5} fab_clk {6 7}} $build/1_synth_sync.txt

# Free the test inputs, which switch between shift and capture, so that their nets get port buffers and a tree
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# Repair slew, capacitance and fanout on the placed netlist, with no net over 40 loads
estimate_parasitics -placement
set_max_fanout 40 [current_design]
repair_design
detailed_placement
global_connect

report_design_area
save_stage 4_global
