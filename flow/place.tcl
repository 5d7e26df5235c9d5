source [file dirname [info script]]/settings.tcl

set stage_corners {slow}
source $flow_dir/scripts/libraries.tcl
read_db $build_dir/3_1_place_gp.odb
source $flow_dir/scripts/session.tcl
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design -slew_margin 20 -cap_margin 20

# legal placement
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# setup, worst at the slow corner
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
set reports $build_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 200 > $reports/3_place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
source $flow_dir/scripts/report_paths.tcl
report_worst_slack -max -digits 3 > $reports/3_place_summary.rpt
report_tns -digits 3 >> $reports/3_place_summary.rpt
report_design_area >> $reports/3_place_summary.rpt
write_db $build_dir/3_place.odb
