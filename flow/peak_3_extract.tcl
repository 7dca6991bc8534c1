# Peak code ECO: extraction of the routed ECO database

source [file join [file dirname [info script]] common.tcl]

read_views
read_db $build/peak_2_swept.odb

# Extract in a session of its own, since extract_parasitics drops the wires' patches from the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/peak_2_swept.spef
