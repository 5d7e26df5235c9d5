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

# A cell beside a new or moved one gets a new pin access pattern, and the
# router then stops on the old wire at its pin (DRT-1231). The nets of
# every cell within 10 um in the same or the next row are routed again too.
proc free_neighbors {insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {10 * $dbu}]
    set bucket [expr {20 * $dbu}]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        set box [$inst getBBox]
        dict lappend cells "[$box yMin],[expr {[$box xMin] / $bucket}]" $inst
    }
    set nets {}
    foreach inst $insts {
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $reach}]
        set right [expr {[$box xMax] + $reach}]
        foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
            for {set column [expr {$left / $bucket - 1}]} {$column <= $right / $bucket} {incr column} {
                if {![dict exists $cells "$y,$column"]} continue
                foreach neighbor [dict get $cells "$y,$column"] {
                    set other [$neighbor getBBox]
                    if {[$other xMax] < $left || [$other xMin] > $right} continue
                    foreach iterm [$neighbor getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
    set freed 0
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr freed
        }
    }
    utl::report "route repair: $freed nets beside [llength $insts] new or moved cells routed again"
}
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend moved $inst
    }
}
free_neighbors $moved
global_route -end_incremental

# The router can still stop on a pin without access point (DRT-1231). Its
# message names the pin: the pin's neighbourhood is freed and the route runs
# again, at most three times. The message is taken with tee, because the log
# file is still unwritten when the error returns.
proc route_with_retry {route_args} {
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        if {![catch {tee -variable ::route_output [list detailed_route {*}$route_args]} message]} {
            return
        }
        if {$attempt == 3 || ![string match "*DRT-1231*" $message]} {
            error $message
        }
        set insts {}
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::route_output] {
            set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [[ord::get_db_block] findInst $name]
            if {$inst ne "NULL"} {
                lappend insts $inst
            }
        }
        if {$insts eq {}} {
            error $message
        }
        free_neighbors $insts
    }
}

set reports $build_dir/reports
set route_args [list -output_drc $reports/5_3_repair_drc.rpt -verbose 1]
route_with_retry $route_args

# One antenna round only, to bound the run time: each round is a further
# detailed route of the whole design, 20 to 30 minutes on 8 threads.
if {[check_antennas]} {
    set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
    repair_antennas -ratio_margin 10
    set diodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] ni $names} {
            lappend diodes $inst
        }
    }
    free_neighbors $diodes
    route_with_retry $route_args
}
check_antennas -report_file $reports/5_3_antennas.rpt
if {![design_is_routed]} {
    utl::error FLW 41 "unrouted nets remain after the route repair"
}
write_db $build_dir/5_3_repair.odb
