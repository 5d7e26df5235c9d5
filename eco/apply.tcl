source [file dirname [info script]]/../flow/settings.tcl
set change $::env(ECO_CHANGE)
set start $::env(ECO_START)
set eco_dir [file dirname [info script]]

read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers

# start netlist, places and masters
write_verilog $build_dir/eco_start.v
set file [open $build_dir/eco_start.places w]
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set start_masters $name [[$inst getMaster] getName]
    dict set start_places $name [$inst getLocation]
    puts $file "$name [join [$inst getLocation]]"
}
close $file
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# functional patch and scan chains
set liberty [dict get $corner_libs slow]
exec python3 $eco_dir/patch_cones.py $build_dir/eco_start.v $build_dir/start_synth_flat.v $build_dir/synth_flat.v \
    $build_dir/eco_start.places $build_dir/eco_patch.tcl --tag $change --liberty {*}$liberty \
    --work $build_dir/eco_proof >@ stdout
exec python3 $eco_dir/scan_chains.py tcl [file dirname $start]/scan_chains.json $build_dir/eco_chains.tcl
source $build_dir/eco_patch.tcl
source $build_dir/eco_chains.tcl

# A reference names an existing net, a port's net, a register pin's net
# (made if the pin is open) or a net of the patch.
proc patch_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        old {
            set net [$block findNet $name]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        pin {
            set iterm [[$block findInst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_[string tolower $pin]"]
                $iterm connect $net
            }
        }
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
    }
    if {$net eq "NULL"} {
        utl::error ECO 1 "no net for $kind $name"
    }
    return $net
}

# new cells; flops as their scan twins
set added {}
set added_names {}
foreach entry $eco_cells {
    lassign $entry name master pins
    if {[dict exists $scan_twins $master]} {
        set master [dict get $scan_twins $master]
    }
    if {[$block findInst $name] ne "NULL"} {
        utl::error ECO 2 "instance $name exists already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend added $inst
    dict set added_names $name 1
}

# changed registers read their new cones
set touched {}
set dead {}
foreach entry $eco_rewire {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    lappend dead [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [patch_net $reference]
    lappend touched [$iterm getNet]
}

# Gates of the old cones that drive nothing now are removed, back to the
# registers; antenna diodes on their nets go with them. Nets are held by
# name, since one can be queued twice and must not be destroyed twice.
set removed {}
while {[llength $dead]} {
    set dead [lassign $dead name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver NULL
    set diodes {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            lappend diodes [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr outputs
            }
        }
        if {$outputs} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend dead [[$iterm getNet] getName]
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
    }
    foreach diode $diodes {
        lappend removed [list [$diode getName] [[$diode getMaster] getName]]
        odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
}

# A new bit of a register that the database already holds goes beside that
# register's placed bits. Placed at the mean of their connections, the
# TIME_LIMIT bits of cfg landed among the engines that read them, 1.4 mm
# from u_cfg's read multiplexer and the other cfg bits, and the read path
# missed setup by 2.5 ns before its repair.
set bit_name {^(.*)\\\[[0-9]+\\\](\$.*)?$}
set vector_bits {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $bit_name $name match stem] || [dict exists $added_names $name] || ![$inst isPlaced]} continue
    dict lappend vector_bits $stem [$inst getLocation]
}
set beside {}
foreach entry $eco_flops {
    set name [lindex $entry 0]
    if {![regexp $bit_name $name match stem] || ![dict exists $vector_bits $stem]} continue
    set places [dict get $vector_bits $stem]
    set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places])}]
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set beside $name 1
    utl::report "eco $change: $name beside [llength $places] bits of its register"
}

# First places: the mean of the placed cells each new cell connects to,
# over clock nets aside, and of those in its own hierarchy where it has
# any. Over all its connections, the reduced read logic of u_cfg sat about
# 350 um from u_cfg, pulled by the TIME_LIMIT nets that also reach the
# engines, and the read path went through nine repair buffers. Cells of the
# patch that reach only other new cells take theirs from those in later
# passes; a cell whose own hierarchy's neighbours are all still unplaced
# waits for them for four passes.
proc hierarchy_of {name} {
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}
set unplaced [lmap inst $added {
    if {[dict exists $beside [$inst getName]]} continue
    set inst
}]
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set own [hierarchy_of [$inst getName]]
        set places {}
        set own_places {}
        set own_waiting 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set same [expr {[hierarchy_of [$neighbour getName]] eq $own}]
                if {![$neighbour isPlaced]} {
                    if {$same} {
                        set own_waiting 1
                    }
                    continue
                }
                set place [$neighbour getLocation]
                lappend places $place
                if {$same} {
                    lappend own_places $place
                }
            }
        }
        if {[llength $own_places]} {
            set places $own_places
        } elseif {$own_waiting && $pass < 4} {
            set places {}
        }
        if {[llength $places] == 0} {
            lappend waiting $inst
            continue
        }
        set xs [lmap place $places {lindex $place 0}]
        set ys [lmap place $places {lindex $place 1}]
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    utl::error ECO 3 "[llength $unplaced] new cells have no placed neighbour"
}

# New flops join the clock leaf of the nearest register that shares their
# clock and gate in the patched netlist.
set leaves {}
foreach entry $eco_flops {
    lassign $entry name siblings
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    foreach sibling $siblings {
        set other [$block findInst $sibling]
        lassign [$other getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other]
        }
    }
    set leaf [[[lindex $best 1] findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    dict set leaves $name [list [$leaf getName] [[lindex $best 1] getName]]
}

# A new flop's asynchronous set or reset joins the branch of the buffer tree
# that feeds the nearest start register from the same net. On the tree's
# root, the overflow flags' reset pins drew a 1.4 mm wire from the root's
# driver, and every recovery path through that root lost about 1 ns.
proc buffer_tree {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}
foreach entry $eco_flops {
    set inst [$block findInst [lindex $entry 0]]
    lassign [$inst getLocation] x y
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set root [$iterm getNet]
        set best ""
        foreach net [buffer_tree $root] {
            foreach other [$net getITerms] {
                set register [$other getInst]
                if {[[$other getMTerm] getName] ni {RESET_B SET_B} || [dict exists $added_names [$register getName]]} continue
                lassign [$register getLocation] rx ry
                set distance [expr {abs($rx - $x) + abs($ry - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $net [$register getName]]
                }
            }
        }
        if {$best eq "" || [lindex $best 1] eq $root} continue
        $iterm disconnect
        $iterm connect [lindex $best 1]
        utl::report "eco $change: [$inst getName] $pin on [[lindex $best 1] getName] (of [lindex $best 2]) instead of [$root getName]"
    }
}

# unchanged cells are locked while the new ones are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Each new flop goes into the nearest chain of its clock, ahead of the
# nearest rising-edge flop there, and takes that flop's scan enable.
set chain_of {}
set chain_cells {}
set chain_clock {}
foreach chain $eco_chains {
    lassign $chain chain_name clock falling cells
    dict set chain_cells $chain_name $cells
    dict set chain_clock $chain_name $clock
    foreach cell [lrange $cells $falling end] {
        dict set chain_of $cell [list $chain_name $clock]
    }
}

# the flop ahead of next in its chain
proc stitch_before {name next chain_name} {
    global block chain_cells chain_of touched
    set inst [$block findInst $name]
    set next_inst [$block findInst $next]
    set scan_in [$next_inst findITerm SCD]
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
            $iterm disconnect
        }
    }
    [$inst findITerm SCD] connect [$scan_in getNet]
    [$inst findITerm SCE] connect [[$next_inst findITerm SCE] getNet]
    $scan_in disconnect
    $scan_in connect [[$inst findITerm Q] getNet]
    lappend touched [[$inst findITerm SCD] getNet] [[$inst findITerm Q] getNet] [[$inst findITerm SCE] getNet]
    set cells [dict get $chain_cells $chain_name]
    dict set chain_cells $chain_name [linsert $cells [lsearch -exact $cells $next] $name]
    dict set chain_of $name [list $chain_name [lindex [dict get $chain_of $next] 1]]
}

# the flop out of its chain, whose next flop then takes its scan input
proc unstitch {name chain_name} {
    global block chain_cells chain_of touched
    set cells [dict get $chain_cells $chain_name]
    set position [lsearch -exact $cells $name]
    set inst [$block findInst $name]
    set next_pin [[$block findInst [lindex $cells $position+1]] findITerm SCD]
    set scan_net [[$inst findITerm SCD] getNet]
    lappend touched [$next_pin getNet] $scan_net
    $next_pin disconnect
    $next_pin connect $scan_net
    dict set chain_cells $chain_name [lreplace $cells $position $position]
    dict unset chain_of $name
}

# the chained rising-edge flop nearest to x y, of one chain or one clock,
# with its chain
proc nearest_rising {x y field value} {
    global block chain_of
    set index [expr {$field eq "chain" ? 0 : 1}]
    set best ""
    dict for {cell where} $chain_of {
        if {[lindex $where $index] ne $value} continue
        lassign [[$block findInst $cell] getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cell [lindex $where 0]]
        }
    }
    return [lrange $best 1 2]
}

foreach entry $eco_flops {
    lassign $entry name siblings
    set inst [$block findInst $name]
    set clock ""
    foreach sibling $siblings {
        if {[dict exists $chain_of $sibling]} {
            set clock [lindex [dict get $chain_of $sibling] 1]
            break
        }
    }
    if {$clock eq ""} {
        utl::error ECO 4 "no register beside $name is on a scan chain"
    }
    lassign [$inst getLocation] x y
    lassign [nearest_rising $x $y clock $clock] next chain_name
    stitch_before $name $next $chain_name
    dict lappend leaves $name $chain_name $next
}

# Chains of one clock stay within one flop of each other. A longer chain
# hands its flop nearest the next strip on to that chain, one strip at a
# time towards the shortest, so the scan wires stay short. The chains lie
# in strips from west to east in the order of their names.
foreach clock [lsort -unique [dict values $chain_clock]] {
    set names [lsort -dictionary [lmap {chain_name chain_clock_name} $chain_clock {
        if {$chain_clock_name ne $clock} continue
        set chain_name
    }]]
    for {set move 0} {$move < 1000} {incr move} {
        set lengths [lmap chain_name $names {llength [dict get $chain_cells $chain_name]}]
        set longest [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
        set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
        if {[lindex $lengths $longest] - [lindex $lengths $shortest] <= 1} break
        set toward [expr {$shortest > $longest ? $longest + 1 : $longest - 1}]
        set from [lindex $names $longest]
        set to [lindex $names $toward]

        # the rising-edge flop of the longer chain farthest towards the other strip,
        # neither its first nor its last
        set cells [dict get $chain_cells $from]
        set best ""
        foreach cell [lrange $cells 1 end-1] {
            if {![dict exists $chain_of $cell]} continue
            set x [lindex [[$block findInst $cell] getLocation] 0]
            set key [expr {$toward > $longest ? -$x : $x}]
            if {$best eq "" || $key < [lindex $best 0]} {
                set best [list $key $cell]
            }
        }
        set flop [lindex $best 1]
        lassign [[$block findInst $flop] getLocation] x y
        set next [lindex [nearest_rising $x $y chain $to] 0]
        unstitch $flop $from
        stitch_before $flop $next $to
        utl::report "eco $change: scan flop $flop moved from $from to $to, ahead of $next"
    }
    set lengths [lmap chain_name $names {llength [dict get $chain_cells $chain_name]}]
    utl::report "eco $change: $clock chains of [join $lengths {, }] flops"
}

# the scan description with the chains in their new order
set file [open $build_dir/eco_chain_cells.txt w]
dict for {chain_name cells} $chain_cells {
    foreach cell $cells {
        puts $file "$chain_name $cell"
    }
}
close $file
exec python3 $eco_dir/scan_chains.py orders [file dirname $start]/scan_chains.json \
    $build_dir/eco_chain_cells.txt $build_dir/scan_chains.json

global_connect
check_placement -verbose
utl::report "eco $change: check_placement passed"

# figures for the route
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
}
set touched [lsort -unique $touched]
set file [open $build_dir/eco_nets.txt w]
foreach net $touched {
    puts $file [$net getName]
}
close $file

set moved 0
set resized 0
set placed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    incr placed
    if {[dict get $start_places $name] ne [$inst getLocation]} {
        incr moved
    }
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set by_master {}
foreach inst $added {
    dict incr by_master [[$inst getMaster] getName]
}
utl::report "eco $change: [llength $added] cells added, [llength $removed] removed, $moved of $placed moved\
    ([format %.3f [expr {100.0 * $moved / $placed}]]%), $resized resized, [llength $touched] nets to route"
dict for {master count} $by_master {
    utl::report [format "  added %4d %s" $count $master]
}
foreach entry $removed {
    utl::report "  removed [lindex $entry 0] ([lindex $entry 1])"
}
dict for {name where} $leaves {
    lassign $where leaf sibling chain_name next
    set existing [dict exists $start_nets $leaf]
    utl::report "  flop $name: clock leaf $leaf (of $sibling, existing $existing), chain $chain_name ahead of $next"
    if {!$existing} {
        utl::error ECO 5 "clock net $leaf of $name is not a net of the start database"
    }
}

write_db $build_dir/5_2_route.odb
write_verilog $build_dir/eco.v
