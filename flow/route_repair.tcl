source [file dirname [info script]]/settings.tcl

source $flow_dir/scripts/libraries.tcl
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
source $flow_dir/scripts/session.tcl

# Parasitics come from sessions of their own (extract.tcl), at maximum RC
# for the slow corner and minimum RC for the fast one: extract_parasitics
# rewrites the router's patches, which the router then reads as
# non-orthogonal wires (DRT-1010).
read_spef -corner slow $build_dir/5_2_route.slow.spef
read_spef -corner fast $build_dir/5_2_route.fast.spef
set reports $build_dir/reports
file mkdir $reports
set prefix $reports/5_3_before
source $flow_dir/scripts/report_paths.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

source $flow_dir/scripts/clock_diodes.tcl

# slew, setup and hold
set masters {}
set places {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
utl::report "route repair: [remove_clock_diodes] diodes removed from clock nets"
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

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
set added 0
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName] || [dict get $places $name] ne [$inst getLocation]} {
        incr changed
    }
}
utl::report "route repair: $added cells added, $changed resized or moved"
global_route -end_incremental

# Every signal wire is routed again from the guides. Wires kept on nets
# beside the changed cells stalled the router at 11,450 shorts, while a
# route from the guides converges as the first detailed route did.
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::report "route repair: $destroyed nets routed again"

set route_args [list -output_drc $reports/5_3_repair_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
    utl::error FLW 41 "unrouted nets remain after the route repair"
}
write_db $build_dir/5_3_route.odb
