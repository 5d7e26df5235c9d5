source [file dirname [info script]]/settings.tcl

set stage_corners slow
source $flow_dir/scripts/libraries.tcl
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
source $flow_dir/scripts/session.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
