# A pin left without an access point on an untouched net stops the router
# (DRT-1231). Its message names the pin, and the nets of its cell and of the
# cells beside it lose their wires before the route runs again. The messages
# are taken with tee, because the log file can still lack the line when the
# error returns.
proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Signal nets of two pins or more that have no global route guides; the
# detailed router leaves such a net unrouted without a word.
proc unguided_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]] == 0} {
            lappend found $net
        }
    }
    return $found
}

proc nets_around {insts reach} {
    set block [ord::get_db_block]
    set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set bin [expr {20 * [$block getDbUnitsPerMicron]}]
    set bins {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
    }
    set nets {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set column [expr {$x0 / $bin - 1}]} {$column <= $x1 / $bin} {incr column} {
            for {set row [expr {$y0 / $bin - 1}]} {$row <= $y1 / $bin} {incr row} {
                if {![dict exists $bins "$column $row"]} continue
                foreach neighbour [dict get $bins "$column $row"] {
                    set other [$neighbour getBBox]
                    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
                    foreach iterm [$neighbour getITerms] {
                        if {[$iterm getNet] ne "NULL"} {
                            dict set nets [$iterm getNet] 1
                        }
                    }
                }
            }
        }
    }
    return [dict keys $nets]
}
proc blocked_insts {messages} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages]
    set insts {}
    foreach {match pin} $pins {
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst ne "NULL"} {
            lappend insts $inst
        }
    }
    return $insts
}

# Retry after DRT-1231, at most three times. The stopped route has already
# written its first pass into the database, so the nets that were freed for
# it lose those wires again. Kept, they held the second repair round at the
# 7,286 violations of the stopped pass for 58 passes.
proc detailed_route_retry {route_args {freed {}}} {
    for {set attempt 0} {[catch {tee -variable ::route_messages [list detailed_route {*}$route_args]} message]} {incr attempt} {
        set blocked [blocked_insts $::route_messages]
        if {![string match *DRT-1231* $message] || $attempt >= 3 || [llength $blocked] == 0} {
            error $message
        }
        utl::report "route: [destroy_wires [lsort -unique [concat $freed [nets_around $blocked 5.0]]]] nets freed again, with those beside pins without access"
    }
}

# cells as they stand, and those added, resized or moved since
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

proc changed_cells {snapshot} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name]
            && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        lappend changed $inst
    }
    return $changed
}

# Cells with their old master stay where they are while the new and resized
# ones are legalized around them.
proc legalize_changed {snapshot} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]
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
}
