source [file dirname [info script]]/settings.tcl

# The antenna round reads the routed database in a session of its own, so
# that a failure in it loses no route.
set antenna_source [expr {[info exists ::env(ANTENNA_SOURCE)] ? $::env(ANTENNA_SOURCE) : "5_4_route"}]
set antenna_output [expr {[info exists ::env(ANTENNA_OUTPUT)] ? $::env(ANTENNA_OUTPUT) : "5_5_route"}]

source $flow_dir/scripts/libraries.tcl
read_db $build_dir/$antenna_source.odb
set ::clock_tree_built 1
source $flow_dir/scripts/session.tcl

source $flow_dir/scripts/clock_diodes.tcl
source $flow_dir/scripts/route_retry.tcl

# one antenna round, with no diode left on a clock net
set reports $build_dir/reports
set route_args [list -output_drc $reports/${antenna_output}_antennas_drc.rpt -verbose 1]
if {[check_antennas]} {
    set cells [llength [[ord::get_db_block] getInsts]]
    repair_antennas -ratio_margin 10
    utl::report "route repair: [remove_clock_diodes] diodes taken off clock nets again"
    if {[llength [[ord::get_db_block] getInsts]] != $cells} {
        detailed_route_retry $route_args
    }
}
check_antennas -report_file $reports/${antenna_output}_antennas.rpt
if {![design_is_routed]} {
    utl::error FLW 42 "unrouted nets remain after the antenna round"
}
write_db $build_dir/$antenna_output.odb
