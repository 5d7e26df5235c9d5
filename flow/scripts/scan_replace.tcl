# The scan pins stay open until the chains are stitched after global
# placement: scan_en would reach every flop and pull the placement together,
# and the timing-driven placer spends most of its time on a net of that size.
set db [ord::get_db]
set block [ord::get_db_block]

set replaced 0
set kept {}
set unmapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        if {[regexp {__e?df} $master_name]} {
            lappend unmapped $name
        }
        continue
    }
    if {[regexp $sync_first_stage $name]} {
        lappend kept $name
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr replaced
}
utl::report "scan replacement: $replaced flops replaced, [llength $kept] synchronizer first stages kept"
foreach name $unmapped {
    utl::warn FLW 10 "flop $name has no scan twin and stays off the chains"
}
foreach name $kept {
    utl::report "  kept $name"
}
