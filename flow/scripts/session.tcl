set_thread_count $threads

# the flow's constraints are the functional ones with scan_en and test_mode free
set ::scan_free 1
read_sdc $func_sdc
read_sdc $project_root/constraints/flow_scan.sdc

# parasitics and cells
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
