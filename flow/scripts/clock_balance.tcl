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

# clock pin slew
# Sign-off holds every clock pin to 150 ps at the typical corner. A leaf
# over clock_balance_slew at the slow corner gets a larger driver, and one
# already at the largest clock buffer gives part of its sinks to a copy of
# its driver, fed from the same net so that their depth stays equal. Once
# the copies have slowed that net to clock_balance_copy_slew, a buffer
# beside the driver takes the part instead. The sinks are cut in two by
# place, not by distance from the driver: a far half taken by distance lay
# on both sides of the driver, and its buffer at their centre, 700 um from
# each, was a ring_clk leaf at 320 ps.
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

# the pin's own place, since a macro's origin lies up to 1 mm from its clock pins
proc pin_place {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

proc place_centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [pin_place $pin] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# two groups of pins by place, seeded by the two pins farthest apart
proc split_by_place {pins} {
    set places [lmap pin $pins {pin_place $pin}]
    set seeds {}
    set from [lindex $places 0]
    for {set pass 0} {$pass < 2} {incr pass} {
        set best -1.0
        foreach place $places {
            set distance [expr {abs([lindex $place 0] - [lindex $from 0]) + abs([lindex $place 1] - [lindex $from 1])}]
            if {$distance > $best} {
                set best $distance
                set far $place
            }
        }
        lappend seeds $far
        set from $far
    }
    for {set pass 0} {$pass < 10} {incr pass} {
        set groups [list {} {}]
        foreach pin $pins place $places {
            set near 0
            set best inf
            foreach seed $seeds index {0 1} {
                set distance [expr {abs([lindex $place 0] - [lindex $seed 0]) + abs([lindex $place 1] - [lindex $seed 1])}]
                if {$distance < $best} {
                    set best $distance
                    set near $index
                }
            }
            lset groups $near [concat [lindex $groups $near] [list $pin]]
        }
        if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} break
        set seeds [lmap group $groups {place_centre $group}]
    }
    return $groups
}

set clock_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_copies 0
set clock_lone_sinks {}
proc repair_clock_slew {} {
    global clock_sizes clock_copies clock_balance_slew clock_balance_copy_slew clock_lone_sinks
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set resized 0
    set copied 0
    set split 0
    for {set round 0} {$round < 6} {incr round} {
        set slow [slow_clock_pins $clock_balance_slew]
        if {[dict size $slow] == 0} break

        # One copy a round goes on each net, whose slew is read again before the next.
        set copies {}
        set fed {}
        dict for {name pins} $slow {
            set net [get_nets $name]
            set driver [get_pins -of_objects $net -filter "direction == output"]
            # a port's net, which its driving cell in the constraints sets
            if {![llength $driver]} continue
            set cell [get_cells -of_objects $driver]
            set size [lsearch $clock_sizes [get_property $cell ref_name]]
            if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
                replace_cell $cell [lindex $clock_sizes [expr {$size + 1}]]
                incr resized
                continue
            }
            # gates keep their size and their leaves
            if {$size < 0} continue
            set sinks [get_pins -of_objects $net -filter "direction == input"]
            if {[llength $sinks] == 1} {
                # A lone far sink gets a buffer halfway along its wire, once.
                # The slew read at such a sink kept its first value after each
                # new buffer, so a chain of four grew in front of one register
                # and made it 0.83 ns later on the routed sixth build.
                set sink_name [get_full_name $sinks]
                if {[dict exists $clock_lone_sinks $sink_name]} continue
                dict set clock_lone_sinks $sink_name 1
                lassign [pin_place $driver] driver_x driver_y
                lassign [pin_place $sinks] x y
                insert_buffer -buffer_cell [lindex $clock_sizes end] -load_pins $sinks \
                    -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
                    -buffer_name clock_slew_buffer -net_name clock_slew_net
                incr split
                continue
            }
            # every sink is cut in two when the driver itself is slow
            if {[get_property $driver slew_max] > $clock_balance_slew || [llength $pins] == [llength $sinks]} {
                set groups [split_by_place $sinks]
                if {[llength [lindex $groups 1]] == 0} continue
                lassign [pin_place $driver] driver_x driver_y
                set distances [lmap group $groups {
                    lassign [place_centre $group] x y
                    expr {abs($x - $driver_x) + abs($y - $driver_y)}
                }]
                set pins [lindex $groups [expr {[lindex $distances 1] > [lindex $distances 0]}]]
            }
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set input_net [get_full_name [get_nets -of_objects $input]]
            if {[get_property $input slew_max] <= $clock_balance_copy_slew} {
                if {![dict exists $fed $input_net]} {
                    dict set fed $input_net 1
                    lappend copies [list $cell $pins]
                }
                continue
            }
            # beside the driver, so that the wire to the part leaves the leaf
            lassign [pin_place $driver] x y
            insert_buffer -buffer_cell [lindex $clock_sizes end] -load_pins $pins \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name clock_slew_buffer -net_name clock_slew_net
            incr split
        }
        estimate_parasitics -placement

        # copies of drivers on their own input nets
        foreach entry $copies {
            lassign $entry cell pins
            set driver_inst [sta::sta_to_db_inst $cell]
            incr clock_copies
            set copy [odb::dbInst_create $block [$driver_inst getMaster] "clock_slew_copy$clock_copies"]
            set copy_net [odb::dbNet_create $block "clock_slew_copy_net$clock_copies"]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
            [$copy findITerm X] connect $copy_net
            foreach pin $pins {
                set iterm [sta::sta_to_db_pin $pin]
                $iterm disconnect
                $iterm connect $copy_net
            }
            lassign [place_centre $pins] x y
            $copy setLocation [expr {int($x)}] [expr {int($y)}]
            $copy setPlacementStatus PLACED
            incr copied
        }
        if {[llength $copies]} {
            estimate_parasitics -placement
        }
    }
    utl::report [format "clock balance: %d clock drivers resized, %d copied, %d split behind a buffer, %d nets over %.2f ns left" \
        $resized $copied $split [dict size [slow_clock_pins $clock_balance_slew]] $clock_balance_slew]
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
# A removed buffer can leave the one in front of it without loads, so the
# drivers of removed buffers are looked at in turn.
proc remove_unloaded {insts} {
    set removed 0
    set gone {}
    set pending [lsort -unique $insts]
    while {[llength $pending]} {
        set next {}
        foreach inst $pending {
            if {[dict exists $gone $inst]} continue
            set output [[$inst findITerm X] getNet]
            set loads 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 0} continue
            set driver [net_driver [[$inst findITerm A] getNet]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            dict set gone $inst 1
            incr removed
            if {$driver ne "NULL" && [string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
                lappend next [$driver getInst]
            }
        }
        set pending [lsort -unique $next]
    }
    if {$removed > 0} {
        estimate_parasitics -placement
    }
    return $removed
}
set removed [remove_unloaded $bypassed]

set worst 0.0
foreach gate $gates {
    set offset [expr {[dict get $means $gate] - $target}]
    if {abs($offset) > abs($worst)} {
        set worst $offset
    }
}
utl::report [format "clock balance: %d buffers added, %d gates fed from further up, %d buffers removed, worst gated group %+.3f ns from the ungated mean %.3f ns after %d rounds" \
    $inserted $raised $removed $worst $target $round]

# leaves over the slew limit, before the port registers are set
repair_clock_slew

# port registers
# Sign-off holds the clock arrival at every port register within 0.5 ns of
# their mean, per clock. Registers that the tree clocks early get a clock
# buffer in front, shared by the early ones on one leaf net, and late ones
# are fed from further up. The first and last flops of each chain count
# too, since scan_in and scan_out are timed in the functional mode, and the
# ring chain's flops are left to their own clock.
set port_pins {}
foreach cell [concat \
        [get_fanout -from [get_ports $clock_balance_inputs] -flat -endpoints_only -only_cells] \
        [get_fanin -to [get_ports $clock_balance_outputs] -flat -startpoints_only -only_cells]] {
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {![llength $pin] || [string match *dlclkp* [get_property $cell ref_name]]} continue
    if {$clock_balance_clock in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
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
# A register whose own paths are short of slack keeps its clock: the output
# queue's counters, delayed so, left -1.06 ns on their paths across the die
# to the crossing counter after global routing. A late register is judged by
# the paths that end at it, since an earlier clock takes time from them.
proc launch_slack {pin} {
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    return [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
}
proc capture_slack {pin} {
    set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && name != CLK"]
    return [tcl::mathfunc::min {*}[lmap input $inputs {get_property $input slack_max}]]
}
set port_buffers 0
set port_raised 0
set port_kept {}
set port_bypassed {}
for {set round 0} {$round < 3} {incr round} {
    set arrivals [port_arrivals $port_pins]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set early {}
    set late {}
    dict for {name arrival} $arrivals {
        set pin [dict get $port_pins $name]
        if {$arrival < $mean - $clock_balance_port_tolerance} {
            if {[launch_slack $pin] < $clock_balance_port_slack} {
                dict set port_kept $name $arrival
                continue
            }
            dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        } elseif {$arrival > $mean + $clock_balance_port_tolerance} {
            if {[capture_slack $pin] < $clock_balance_port_slack} {
                dict set port_kept $name $arrival
                continue
            }
            lappend late $pin
        }
    }
    if {[dict size $early] == 0 && [llength $late] == 0} break

    # Late: the clock from the input of the buffer that drives it. Only a
    # buffer is passed, never a clock gate or an inverter.
    foreach pin $late {
        set clock_pin [sta::sta_to_db_pin $pin]
        set driver [net_driver [$clock_pin getNet]]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match *clkbuf* [[$buffer getMaster] getName]]} continue
        $clock_pin disconnect
        $clock_pin connect [[$buffer findITerm A] getNet]
        lappend port_bypassed $buffer
        incr port_raised
    }
    if {[llength $late] > 0} {
        estimate_parasitics -placement
    }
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
set removed [remove_unloaded $port_bypassed]
set values [dict values [port_arrivals $port_pins]]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
utl::report [format "clock balance: %d port registers, %d buffers added, %d fed from further up, %d buffers removed, arrivals %.3f to %.3f ns about a mean of %.3f ns" \
    [dict size $port_pins] $port_buffers $port_raised $removed [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
dict for {name arrival} $port_kept {
    utl::report [format "clock balance: %s kept at %.3f ns for its own paths" $name $arrival]
}

# the port buffers, once more
repair_clock_slew
