# Per-net routed length by layer, cut counts and extracted wire R and C, for
# fitting the flow's per-corner layer values to the kit's extraction rules.
# Run: CORNER=slow ODB=... SPEF=... CSV=... openroad -exit scripts/layer_rc.tcl
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set stage_corners [list $::env(CORNER)]
source $flow_dir/scripts/libraries.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
source $flow_dir/scripts/session.tcl
read_spef $::env(SPEF)

set tech [ord::get_db_tech]
set layers [lmap layer [$tech getLayers] {$layer getName}]
set out [open $::env(CSV) w]
puts $out [join [concat net type wire_res wire_cap $layers] ,]
set scene [sta::cmd_scene]
foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$db_net getWire]
    if {$wire eq "NULL"} continue
    set lengths {}
    set index 0
    foreach length [drt::route_layer_lengths $wire] {
        set layer [$tech findLayer [lindex $layers $index]]
        lappend lengths [expr {[$layer getRoutingLevel] > 0 ? [ord::dbu_to_microns $length] : $length}]
        incr index
    }
    puts $out [join [concat [list [get_full_name $net] [$db_net getSigType] \
        [rsz::sum_parasitic_network_resist $net] [$net wire_capacitance $scene max]] $lengths] ,]
}
close $out
