# The tree builder balances the subtrees behind clock gates against the
# ungated registers only coarsely (gated groups landed 0.9 ns early to 1.0 ns
# late at the slow corner), so each gate's clock input is moved here until
# the mean arrival at its registers is within clock_balance_tolerance of the
# ungated registers' mean. An early gate gets clock buffers in front of it, a
# late one is fed from further up the tree. The SRAM clock pins, left out of
# the tree, join the nearest leaf of the ungated registers.

# the clock gate above a sink, or the clock port at the root
proc clock_group {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return "port [$bterm getName]"
            }
            return none
        }
        set inst [$driver getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}

proc net_driver {net} {
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return $candidate
        }
    }
    return NULL
}

proc pin_arrival {inst pin} {
    return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc group_means {groups} {
    set means {}
    dict for {group pins} $groups {
        set sum 0.0
        foreach {inst pin} $pins {
            set sum [expr {$sum + [pin_arrival $inst $pin]}]
        }
        dict set means $group [expr {$sum / ([llength $pins] / 2)}]
    }
    return $means
}

# registers of the clock, grouped by their gate
set groups {}
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {clkbuf|clkinv|dlclkp|sram} $master]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set group [clock_group $clock_pin]
    if {$group eq "port $clock_balance_clock"} {
        set group root
        dict set leaves [[$clock_pin getNet] getName] 1
    } elseif {[string match "port *" $group] || $group eq "none"} {
        continue
    }
    dict lappend groups $group $inst CLK
}
set gates [lsearch -all -inline -not [dict keys $groups] root]
utl::report "clock balance: [expr {[llength [dict get $groups root]] / 2}] ungated registers, [llength $gates] gates"

# SRAM clocks, each from the nearest leaf of the ungated registers
set leaf_drivers {}
foreach name [dict keys $leaves] {
    set driver [net_driver [[ord::get_db_block] findNet $name]]
    if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
        lappend leaf_drivers [list $name $x $y]
    }
}
foreach clock_pin $sram_clock_pins {
    lassign [$clock_pin getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach leaf $leaf_drivers {
        lassign $leaf name leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    $clock_pin connect [[ord::get_db_block] findNet $best]
}

estimate_parasitics -placement
set means [group_means $groups]
set target [dict get $means root]
utl::report [format "clock balance: ungated mean %.3f ns" $target]

set inserted 0
set raised 0
set padded {}
set bypassed {}
# Late gates move first and early ones get their buffers after a fresh
# estimate, because buffer insertion on top of pending connection changes
# stopped the estimate (EST-0104).
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set late {}
    set early {}
    foreach gate $gates {
        set offset [expr {[dict get $means $gate] - $target}]
        if {$offset > $clock_balance_tolerance && ![dict exists $padded $gate]} {
            lappend late $gate
        } elseif {$offset < -$clock_balance_tolerance} {
            lappend early $gate
        }
    }
    if {[llength $late] == 0 && [llength $early] == 0} break

    # late: take the clock from the input of the buffer that drives it
    foreach gate $late {
        set clock_pin [[[ord::get_db_block] findInst $gate] findITerm CLK]
        set driver [net_driver [$clock_pin getNet]]
        if {$driver eq "NULL"} continue
        set upstream [[[$driver getInst] findITerm A] getNet]
        if {$upstream eq "NULL"} continue
        $clock_pin disconnect
        $clock_pin connect $upstream
        lappend bypassed [$driver getInst]
        incr raised
    }
    if {[llength $late] > 0} {
        estimate_parasitics -placement
    }

    # early: one more buffer in front of the gate
    foreach gate $early {
        dict set padded $gate 1
        lassign [[[ord::get_db_block] findInst $gate] getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins "$gate/CLK"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_balance_buffer -net_name clock_balance_net
        incr inserted
    }
    estimate_parasitics -placement
    set means [group_means $groups]
    set target [dict get $means root]
}

# Buffers left without loads go only now, because removing a net under the
# running estimate stops it (EST-0104).
set removed 0
foreach inst [lsort -unique $bypassed] {
    set output [[$inst findITerm X] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
}
if {$removed > 0} {
    estimate_parasitics -placement
}

set worst 0.0
foreach gate $gates {
    set offset [expr {[dict get $means $gate] - $target}]
    if {abs($offset) > abs($worst)} {
        set worst $offset
    }
}
utl::report [format "clock balance: %d buffers added, %d gates fed from further up, %d buffers removed, worst gated group %+.3f ns from the ungated mean %.3f ns after %d rounds" \
    $inserted $raised $removed $worst $target $round]

# port registers
# Sign-off holds the clock arrival at every port register within 0.5 ns of
# their mean, per clock. Registers that the tree clocks early get a clock
# buffer in front, shared by the early ones on one leaf net.
set port_pins {}
foreach cell [concat \
        [get_fanout -from [get_ports $clock_balance_inputs] -flat -endpoints_only -only_cells] \
        [get_fanin -to [get_ports $clock_balance_outputs] -flat -startpoints_only -only_cells]] {
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $pin] && ![string match *dlclkp* [get_property $cell ref_name]]} {
        dict set port_pins [get_full_name $pin] $pin
    }
}
proc port_arrivals {pins} {
    set arrivals {}
    dict for {name pin} $pins {
        dict set arrivals $name [get_property $pin arrival_max_rise]
    }
    return $arrivals
}
set port_buffers 0
for {set round 0} {$round < 3} {incr round} {
    set arrivals [port_arrivals $port_pins]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set early {}
    dict for {name arrival} $arrivals {
        if {$arrival < $mean - $clock_balance_port_tolerance} {
            set pin [dict get $port_pins $name]
            dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    if {[dict size $early] == 0} break
    dict for {net pins} $early {
        set inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
        lassign [$inst getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $clock_balance_buffer -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_balance_buffer -net_name port_balance_net
        incr port_buffers
    }
    estimate_parasitics -placement
}
set values [dict values [port_arrivals $port_pins]]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
utl::report [format "clock balance: %d port registers, %d buffers added, arrivals %.3f to %.3f ns about a mean of %.3f ns" \
    [dict size $port_pins] $port_buffers [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]

# clock pin slew
# Sign-off holds every clock pin to 150 ps at the typical corner, which the
# clock buffers' tables put at about 0.22 ns at the slow corner. A leaf over
# that gets a larger driver, and one already at the largest clock buffer
# gets a second one for its farther sinks.
proc slow_clock_pins {limit} {
    set nets {}
    set gates [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"]
    foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects $gates -filter "name == CLK"]] {
        if {[get_property $pin slew_max] > $limit} {
            dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    return $nets
}
set clock_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set resized 0
set split 0
for {set round 0} {$round < 3} {incr round} {
    set slow [slow_clock_pins $clock_balance_slew]
    if {[dict size $slow] == 0} break
    dict for {name pins} $slow {
        set net [get_nets $name]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        set size [lsearch $clock_sizes [get_property $cell ref_name]]
        if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
            replace_cell $cell [lindex $clock_sizes [expr {$size + 1}]]
            incr resized
        } elseif {$size == [llength $clock_sizes] - 1} {
            # the farther half of the net when its driver is over as well
            lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] driver_x driver_y
            set sinks [get_pins -of_objects $net -filter "direction == input"]
            if {[llength $sinks] < 2} continue
            if {[get_property $driver slew_max] > $clock_balance_slew || [llength $pins] == [llength $sinks]} {
                set far {}
                foreach pin $sinks {
                    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
                    lappend far [list [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}] $pin]
                }
                set far [lsort -real -decreasing -index 0 $far]
                set pins [lmap entry [lrange $far 0 [expr {[llength $far] / 2 - 1}]] {lindex $entry 1}]
            }
            set x 0.0
            set y 0.0
            foreach pin $pins {
                lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
                set x [expr {$x + $pin_x}]
                set y [expr {$y + $pin_y}]
            }
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set count [llength $pins]
            insert_buffer -buffer_cell [lindex $clock_sizes end] -load_pins $pins \
                -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
                -buffer_name clock_slew_buffer -net_name clock_slew_net
            incr split
        }
    }
    estimate_parasitics -placement
}
utl::report [format "clock balance: %d clock drivers resized, %d leaves split, %d nets over %.2f ns left" \
    $resized $split [dict size [slow_clock_pins $clock_balance_slew]] $clock_balance_slew]
