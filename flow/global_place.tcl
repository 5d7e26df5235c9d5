source [file dirname [info script]]/settings.tcl

set stage_corners {slow}
source $flow_dir/scripts/libraries.tcl
read_db $build_dir/2_floorplan.odb
source $flow_dir/scripts/session.tcl

# tie cells, one per load
set tie_lib [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation $tie_separation $tie_lib/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation $tie_separation $tie_lib/sky130_fd_sc_hd__conb_1/HI

# global placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density $place_density {*}[expr {$place_timing_driven ? "-timing_driven" : ""}]

# scan chains, ordered by the placement
source $flow_dir/scripts/scan_stitch.tcl

# port buffers
buffer_ports -buffer_cell $port_buffer
global_connect

# The global placer leaves a few cells over the keep-out, which has no rows,
# so the result is legalized before the checks read it.
detailed_placement
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/3_1_place_gp.odb
