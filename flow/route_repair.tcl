source [file dirname [info script]]/settings.tcl

source $flow_dir/scripts/libraries.tcl
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
source $flow_dir/scripts/session.tcl
read_sdc $project_root/constraints/flow_scan_out.sdc

# Parasitics come from a session of their own (route_extract.tcl):
# extract_parasitics rewrites the router's patches in the database, and
# the router then reads them as non-orthogonal wires (DRT-1010).
read_spef $build_dir/5_2_route.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# pins of every net before the repair
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set before [net_pins]

# slew, setup and hold on routed parasitics
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 0.02

# Unchanged cells are locked while the new and resized ones are legalized.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# Nets whose pins changed lose their wires and are routed again.
set after [net_pins]
set changed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
utl::report "route repair: $changed nets routed again"
global_route -end_incremental

set reports $build_dir/reports
set route_args [list -output_drc $reports/5_3_repair_drc.rpt -verbose 1]
detailed_route {*}$route_args
# One antenna round only, to bound the run time: each round is a further
# detailed route of the whole design, 20 to 30 minutes on 8 threads.
if {[check_antennas]} {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_3_antennas.rpt
if {![design_is_routed]} {
    utl::error FLW 41 "unrouted nets remain after the route repair"
}
write_db $build_dir/5_3_repair.odb
