source [file dirname [info script]]/settings.tcl

source $flow_dir/scripts/libraries.tcl
read_db $build_dir/$::env(FINAL_SOURCE).odb
set ::clock_tree_built 1
source $flow_dir/scripts/session.tcl

# filler, then the supplies of every new cell
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/segfit.lef
