source [file dirname [info script]]/settings.tcl

source $flow_dir/scripts/libraries.tcl
read_db $build_dir/$::env(FINAL_SOURCE).odb
set ::clock_tree_built 1
source $flow_dir/scripts/session.tcl
read_sdc $project_root/constraints/flow_scan_out.sdc

# filler, then the supplies of every new cell
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/segfit.lef

# parasitics and timing of the routed design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
set reports $build_dir/reports
file mkdir $reports
set prefix $reports/6_final
source $flow_dir/scripts/report_paths.tcl
report_worst_slack -max -digits 3 > $reports/6_final_summary.rpt
report_tns -digits 3 >> $reports/6_final_summary.rpt
report_worst_slack -min -digits 3 >> $reports/6_final_summary.rpt
report_tns -min -digits 3 >> $reports/6_final_summary.rpt
report_design_area >> $reports/6_final_summary.rpt
report_clock_skew -digits 3 > $reports/6_final_skew.rpt
report_clock_latency -digits 3 >> $reports/6_final_skew.rpt
