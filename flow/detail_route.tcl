source [file dirname [info script]]/settings.tcl

source $flow_dir/scripts/libraries.tcl
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
source $flow_dir/scripts/session.tcl

set reports $build_dir/reports
file mkdir $reports
set route_args [list -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Antennas that routing leaves get diodes and a further route, at most three
# rounds. Diodes on clock nets stay until the repair after routing, which
# takes them off in a session of its own: removed and renamed between two
# routes of one session, they stopped the router (DRT-0297, a diode not
# found in the database).
set round 0
while {[check_antennas] && $round < 3} {
    set cells [llength [[ord::get_db_block] getInsts]]
    repair_antennas -ratio_margin 10
    if {[llength [[ord::get_db_block] getInsts]] == $cells} break
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $reports/5_2_antennas.rpt
if {![design_is_routed]} {
    utl::error FLW 40 "unrouted nets remain"
}
write_db $build_dir/5_2_route.odb
