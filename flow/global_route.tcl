source [file dirname [info script]]/settings.tcl

source $flow_dir/scripts/libraries.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
source $flow_dir/scripts/session.tcl

# layer adjustments
# The lower layers lose most tracks to pin access and the rails, and
# crowding there slows detailed routing more than longer detours above.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# The tree's non-default rules are taken off: incremental routing during
# repair stopped on one of those clock nets (GRT-0183, heap underflow).
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

set reports $build_dir/reports
file mkdir $reports
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# slew and capacitance, then setup and hold, on routed parasitics
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt

# antennas
# The SRAM views give each input a gate area, so their nets are repaired too.
source $flow_dir/scripts/clock_diodes.tcl
repair_antennas -iterations 5 -ratio_margin 30
utl::report "global route: [remove_clock_diodes] diodes taken off clock nets"
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.rpt
global_connect
estimate_parasitics -global_routing

# reports
set prefix $reports/5_1_grt
source $flow_dir/scripts/report_paths.tcl
report_worst_slack -max -digits 3 > $reports/5_1_grt_summary.rpt
report_tns -digits 3 >> $reports/5_1_grt_summary.rpt
report_worst_slack -min -digits 3 >> $reports/5_1_grt_summary.rpt
report_tns -min -digits 3 >> $reports/5_1_grt_summary.rpt
report_design_area >> $reports/5_1_grt_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
write_db $build_dir/5_1_grt.odb
