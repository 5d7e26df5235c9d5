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

# one antenna round, with no new diode on a clock net
# Only this round's own clock diodes are taken off, before they are routed.
# Diodes that the repair's rounds left on clock nets keep their wires, since
# removing a routed diode here left stubs that stopped the route (DRT-0206).
set reports $build_dir/reports
set route_args [list -output_drc $reports/${antenna_output}_antennas_drc.rpt -verbose 1]
if {[check_antennas]} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] 1
    }
    repair_antennas -ratio_margin 10
    set added 0
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        incr added
        set types [lmap iterm [$inst getITerms] {
            expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getSigType]}
        }]
        if {"CLOCK" in $types} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    utl::report "antenna round: $added diodes added, $removed of them on clock nets taken off"

    # A route of a routed database read in a new session has stalled in
    # every build (8 met1 and met2 violations in every pass on the sixth),
    # so a route that is not clean after a few passes is given up, and the
    # repair's database goes on unchanged with its antenna nets.
    set antenna_route_passes 10
    if {$added > $removed} {
        set failed [catch {detailed_route_retry [concat $route_args [list -droute_end_iter $antenna_route_passes]]} message]
        if {$failed || [detailed_route_num_drvs] > 0} {
            set reason [expr {$failed ? $message : "[detailed_route_num_drvs] violations left"}]
            utl::warn FLW 43 "antenna round given up ($reason), $antenna_source goes on as $antenna_output"
            file copy -force $build_dir/$antenna_source.odb $build_dir/$antenna_output.odb
            # the copy keeps the source's date, which make would take as out of date
            file mtime $build_dir/$antenna_output.odb [clock seconds]
            exit
        }
    }
}
check_antennas -report_file $reports/${antenna_output}_antennas.rpt
if {![design_is_routed]} {
    utl::error FLW 42 "unrouted nets remain after the antenna round"
}
write_db $build_dir/$antenna_output.odb
