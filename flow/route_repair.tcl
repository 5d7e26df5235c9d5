source [file dirname [info script]]/settings.tcl

# The stage reads 5_2_route and writes 5_3_route. A late change or a second
# round names its own databases, and reroutes only the nets that it touched.
set repair_source [expr {[info exists ::env(REPAIR_SOURCE)] ? $::env(REPAIR_SOURCE) : "5_2_route"}]
set repair_output [expr {[info exists ::env(REPAIR_OUTPUT)] ? $::env(REPAIR_OUTPUT) : "5_3_route"}]
set repair_spef   [expr {[info exists ::env(REPAIR_SPEF)] ? $::env(REPAIR_SPEF) : $repair_source}]
set reroute_all   [expr {![info exists ::env(REPAIR_REROUTE)] || $::env(REPAIR_REROUTE) eq "all"}]
# REPAIR_LOGIC=change (a late change) holds the start database's cells,
# named in the file REPAIR_KEEP, and every net but those of REPAIR_NETS by
# dont-touch through the slew, setup and hold repair, so that it buffers and
# sizes only the change's own nets and cells: its moves elsewhere would be
# revision A's misses mended under the change's name.
set repair_logic  [expr {[info exists ::env(REPAIR_LOGIC)] ? $::env(REPAIR_LOGIC) : "all"}]
if {$repair_logic ni {all change}} {
    utl::error FLW 42 "REPAIR_LOGIC is all or change, not $repair_logic"
}

source $flow_dir/scripts/libraries.tcl
read_db $build_dir/$repair_source.odb
set ::clock_tree_built 1
set ::defer_constraints 1
source $flow_dir/scripts/session.tcl

source $flow_dir/scripts/clock_diodes.tcl
source $flow_dir/scripts/route_retry.tcl

set snapshot [cell_snapshot]
utl::report "route repair: [remove_clock_diodes] diodes removed from clock nets"

# A change's nets keep the guides of their pins before the change. Station
# 3's read_addr[6] took a scan load across its SRAM in the overflow flags'
# restitch, and its route ran along the old guides over the macro (three
# met2 shorts). Their guides go, and their wires with them, so the global
# route of unguided nets below routes them anew: that route passes over a
# net that still has wires, and the time window's repair on the seventh
# build stopped with FLW-0044 on 189 change nets whose guides alone had
# gone (a probe on its database: a global route routed the 138 change nets
# that had no wires and left the 252 that had).
if {[info exists ::env(REPAIR_NETS)]} {
    set names [open $::env(REPAIR_NETS)]
    set stripped {}
    foreach name [split [string trim [read $names]] "\n"] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        lappend stripped $net
    }
    close $names
    utl::report "route repair: guides of [llength $stripped] change nets removed, and [destroy_wires $stripped] of their wires"
}
global_route -start_incremental

# Parasitics come from sessions of their own (extract.tcl), at maximum RC
# for the slow corner and minimum RC for the fast one: extract_parasitics
# rewrites the router's patches, which the router then reads as
# non-orthogonal wires (DRT-1010).
# With only the SPEF loaded, the resizer gives every net that it creates or
# changes no wire at all, so a buffer on a long net was sized for its pin
# loads and was a nanosecond slow once routed. The placement estimate stands
# for those nets. It must follow global_route -start_incremental, since
# repair_design stops with EST-0104 when the estimate comes first.
estimate_parasitics -placement
read_spef -corner slow $build_dir/$repair_spef.slow.spef
read_spef -corner fast $build_dir/$repair_spef.fast.spef
read_constraints
set reports $build_dir/reports
file mkdir $reports
set prefix $reports/${repair_output}_before
source $flow_dir/scripts/report_paths.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# slew, setup and hold
# Buffer removal is left out. It is the first move that repair_timing tries
# and the one that joins two nets' global routes, at the removed buffer's
# pin, and three repairs on routed databases stopped there with GRT-0703.
set held {}
if {$repair_logic eq "change"} {
    set names [open $::env(REPAIR_NETS)]
    set free {}
    foreach name [split [string trim [read $names]] "\n"] {
        dict set free $name 1
    }
    close $names
    set places [open $::env(REPAIR_KEEP)]
    set kept {}
    foreach line [split [string trim [read $places]] "\n"] {
        # the name as written, since lindex would drop its escapes
        dict set kept [string range $line 0 [string first " " $line]-1] 1
    }
    close $places
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $free [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $kept [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    utl::report "route repair: the change's [dict size $free] nets free, [llength $held] nets and cells held"
}
# Pin swaps and gate cloning are left out for a change: a pin swap stopped
# the time window's repair with ODB-0372, disconnecting an input of a held
# adder from a held net.
set setup_args {-setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal}
if {$repair_logic eq "change"} {
    lappend setup_args -skip_pin_swap -skip_gate_cloning
}
# A change's net whose driver is a held start cell and that also feeds held
# cells can't be split, because a buffer before a held load pin is refused:
# the overflow flags' repair stopped with RSZ-3006 on u_cfg/_0894_, a start
# gate's output that gained two new loads, and holding the net did not keep
# the slew repair off it. The held loads that the message names are freed
# for that step only and the step runs again. Any start cell that the
# repair changes is listed below.
proc repair_step {args} {
    global held repair_logic
    set freed {}
    for {set round 1} {1} {incr round} {
        utl::teeStringBegin
        set failed [catch {{*}$args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins {}
        foreach {match pin} [regexp -all -inline {Load pin '(\S+)' is dont_touch} $output] {
            lappend pins $pin
        }
        # The hold repair names no load when every load that it would delay
        # is held (RSZ-3009, no loads specified), so the held loads of the
        # driver's net are freed instead: the time window's repair on the
        # sixth build stopped so at a scan net that the change restitched.
        foreach {match pin} [regexp -all -inline {insert_buffer failed on drvr_pin '(\S+)'} $output] {
            set driver [[ord::get_db_block] findInst [string range $pin 0 [string last / $pin]-1]]
            if {$driver eq "NULL"} continue
            set net [[$driver findITerm [string range $pin [string last / $pin]+1 end]] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
                    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        # A named load pin frees every held load of its net at once: the
        # time window's repair on the seventh build named one load a round
        # of nets such as engine[3].u_engine/try_toff[7], whose loads are
        # many held comparators, and ran out of rounds.
        set count 0
        foreach pin $pins {
            set inst [[ord::get_db_block] findInst [string range $pin 0 [string last / $pin]-1]]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm [string range $pin [string last / $pin]+1 end]] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [$load isDoNotTouch] && [lsearch -exact $held $load] >= 0} {
                    $load setDoNotTouch 0
                    lappend freed $load
                    incr count
                    utl::report "route repair: [$load getName] freed for [lindex $args 0], since buffering stopped at a held load of [$net getName]"
                }
            }
        }
        # A round that frees nothing would fail the same way again.
        if {$repair_logic ne "change" || $round > 50 || !$count} {
            error $message
        }
    }
    foreach inst $freed {
        $inst setDoNotTouch 1
    }
}
repair_step repair_design -slew_margin 20 -cap_margin 10
repair_step repair_timing {*}$setup_args
repair_step repair_timing -hold -hold_margin 0.05
foreach object $held {
    $object setDoNotTouch 0
}

legalize_changed $snapshot
set changed_insts [changed_cells $snapshot]
set added [llength [lmap inst $changed_insts {
    if {[dict exists $snapshot [$inst getName]]} continue
    set inst
}]]
utl::report "route repair: $added cells added, [expr {[llength $changed_insts] - $added}] resized or moved"
if {$repair_logic eq "change"} {
    # diodes are left out, since remove_clock_diodes numbers them again
    foreach inst $changed_insts {
        if {[dict exists $kept [$inst getName]] && ![string match *__diode_* [[$inst getMaster] getName]]} {
            utl::report "route repair: start cell [$inst getName] changed to [[$inst getMaster] getName]"
        }
    }
}
global_route -end_incremental

# The incremental global route gives guides only to the nets that the
# repair changed, so a late change's new nets had none, and the detailed
# router left them unrouted: the time window's whole route ended with
# FLW-0041 on its 132 new nets. A global route in this session routes the
# nets that have no guides and keeps the others' (a probe on the time
# window's database: 132 nets routed in 18 s, none left without guides).
set unguided [unguided_nets]
if {[llength $unguided]} {
    utl::report "route repair: [llength $unguided] nets without guides, such as [[lindex $unguided 0] getName]"
    global_route -congestion_iterations 100 -congestion_report_file $reports/${repair_output}_congestion.rpt
    set unguided [unguided_nets]
    if {[llength $unguided]} {
        utl::error FLW 44 "[llength $unguided] nets still have no guides, such as [[lindex $unguided 0] getName]"
    }
}

# A net that a scan restitch left with its driver alone keeps the guides and
# wires of its old load, and the detailed router stops at the driver's pin,
# which they no longer reach (DRT-0222 at wire9153/X on the overflow flags).
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} continue
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    destroy_wires [list $net]
    utl::report "route repair: [$net getName] has one pin, its guides and wires go"
}

# In the flow every signal wire is routed again from the guides. Wires kept
# on nets beside 1,700 changed cells stalled the router at 11,450 shorts,
# while a route from the guides converges as the first detailed route did.
# A small change keeps every wire but those of the nets that it touched.
set touched {}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] 1
        }
    }
}
if {[info exists ::env(REPAIR_NETS)]} {
    set names [open $::env(REPAIR_NETS)]
    foreach name [split [string trim [read $names]] "\n"] {
        dict set touched $name 1
    }
    close $names
}
# Wires kept beside a changed cell can take its pins' access, so the nets of
# its abutting neighbours are routed again with it.
if {$reroute_all} {
    set nets [[ord::get_db_block] getNets]
} else {
    set nets [nets_around $changed_insts 1.0]
    foreach name [dict keys $touched] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
}
set nets [lsort -unique $nets]
utl::report "route repair: [destroy_wires $nets] nets routed again, [dict size $touched] touched"

set route_args [list -output_drc $reports/${repair_output}_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route_retry $route_args $nets

# Antennas that the route leaves get diodes and a further route in this
# session, at most three rounds. A route of a routed database read in a new
# session stalled in every build (986 violations after the antenna round of
# the fourth), while the rounds in the first route's own session end clean.
set round 0
while {[check_antennas] && $round < 3} {
    set cells [llength [[ord::get_db_block] getInsts]]
    repair_antennas -ratio_margin 10
    if {[llength [[ord::get_db_block] getInsts]] == $cells} break
    detailed_route_retry $route_args
    incr round
}
if {![design_is_routed -verbose]} {
    write_db $build_dir/${repair_output}_unrouted.odb
    utl::error FLW 41 "unrouted nets remain after the route repair (database in ${repair_output}_unrouted.odb)"
}
write_db $build_dir/$repair_output.odb
