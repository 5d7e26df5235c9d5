set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The clock port that reaches a clock pin, through clock gates, buffers and
# inverters, and whether it arrives inverted.
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__sdlclkp_* $master] || [string match *__dlclkp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf_|__dlygate|__dlymetal} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(clk)?inv_} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    return {}
}

# scan flops by clock domain, with their place and active edge
set scan_masters [lsort -unique [lmap {plain scan} $scan_twins {set scan}]]
set domains {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $scan_masters} continue
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    set source [clock_source $clock_pin]
    if {$source eq ""} {
        utl::error FLW 30 "no clock port found for scan flop [$inst getName]"
    }
    lassign $source port inverted
    if {![dict exists $scan_chains $port]} {
        utl::error FLW 31 "scan flop [$inst getName] is clocked by $port, which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y [expr {$falling ^ $inverted}]]
}

# Each domain's flops are cut into strips of equal count from west to east,
# one strip a chain. A chain runs south through the west half of its strip
# and back north through the east half, so both of its ends lie near the
# scan ports on the north edge. Falling-edge flops lead their chain, so that
# no bit is taken twice in one shift cycle.
proc order_chain {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 2 [lrange $flops $half end]]
    set ordered [concat $west $east]
    return [concat [lsearch -all -inline -index 3 $ordered 1] [lsearch -all -inline -index 3 $ordered 0]]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The tie cell and buffer that drove a scan_out port in the RTL are left
# without loads once the port is taken; they go, net by net towards the tie.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set net $next
    }
}

# scan enable port
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# A buffer drives the scan enable of each run of flops along a chain, and
# one buffer for each chain drives those. Runs along a chain lie close
# together, and the repair that follows never sees a net of thousands of
# loads, on which it spends hours.
proc place_buffer {name master net_in net_out x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $net_in
    [$inst findITerm X] connect $net_out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc enable_tree {index chain} {
    global enable_net scan_enable_run scan_enable_buffer scan_enable_trunk
    set trunk [odb::dbNet_create [ord::get_db_block] "scan_en_chain$index"]
    lassign [lindex $chain 0] first x y
    place_buffer "scan_en_trunk$index" $scan_enable_trunk $enable_net $trunk $x $y
    set run 0
    for {set start 0} {$start < [llength $chain]} {incr start $scan_enable_run} {
        set flops [lrange $chain $start [expr {$start + $scan_enable_run - 1}]]
        set net [odb::dbNet_create [ord::get_db_block] "scan_en_chain${index}_$run"]
        set x 0
        set y 0
        foreach entry $flops {
            [[lindex $entry 0] findITerm SCE] connect $net
            set x [expr {$x + [lindex $entry 1]}]
            set y [expr {$y + [lindex $entry 2]}]
        }
        set count [llength $flops]
        place_buffer "scan_en_buffer${index}_$run" $scan_enable_buffer $trunk $net \
            [expr {$x / $count}] [expr {$y / $count}]
        incr run
    }
}

set description {}
dict for {port flops} $domains {
    set indices [dict get $scan_chains $port]
    set count [llength $indices]
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set start 0
    foreach index $indices position [lsearch -all $indices *] {
        set length [expr {$total / $count + ($position < $total % $count ? 1 : 0)}]
        set chain [order_chain [lrange $flops $start [expr {$start + $length - 1}]]]
        incr start $length

        # the last flop's output must not already drive a port
        set last [expr {[llength $chain] - 1}]
        for {set k $last} {$k >= 0} {incr k -1} {
            set q_net [[[lindex $chain $k 0] findITerm Q] getNet]
            if {$q_net eq "NULL" || [llength [$q_net getBTerms]] == 0} break
        }
        if {$k != $last} {
            set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
        }

        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $net
        }
        set names {}
        foreach entry $chain {
            set inst [lindex $entry 0]
            [$inst findITerm SCD] connect $net
            set net [net_of [$inst findITerm Q] "[$inst getName]_q"]
            lappend names [$inst getName]
        }

        # scan_out is tied low in the RTL, and stays low in functional mode
        # through an AND with scan_en; the tie cell goes
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        set out_net [odb::dbNet_create $block "scan_out_chain$index"]
        lassign [lindex $chain end] last x y
        set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate$index"]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $enable_net
        [$gate findITerm X] connect $out_net
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        $scan_out connect $out_net
        remove_dead_drivers $tie_net

        enable_tree $index $chain

        set edges [lmap entry $chain {expr {[lindex $entry 3] ? "fall" : "rise"}}]
        lappend description [dict create index $index clock $port length [llength $chain] \
            falling [llength [lsearch -all $edges fall]] cells $names]
        utl::report "scan chain $index: clock $port, [llength $chain] flops"
    }
}

# hand-off description of the chains
set entries {}
foreach chain $description {
    set index [dict get $chain index]
    set cells [join [lmap name [dict get $chain cells] {string cat \" [string map {\\ \\\\ \" \\\"} $name] \"}] ", "]
    lappend entries [format {    {"name": "chain%d", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "clock": "%s", "length": %d, "falling_edge_flops": %d,
     "cells": [%s]}} $index $index $index [dict get $chain clock] [dict get $chain length] [dict get $chain falling] $cells]
}
set file [open $build_dir/scan_chains.json w]
puts $file "\{\n  \"enable\": \"$scan_enable_port\",\n  \"enable_active\": 1,\n  \"chains\": \["
puts $file [join $entries ",\n"]
puts $file "  \]\n\}"
close $file
