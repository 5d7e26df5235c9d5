source [file dirname [info script]]/settings.tcl

# The last setup and hold misses of the routed database are repaired on its
# own extraction, and only the nets that the repair touched are routed
# again. The route repair before it routes every signal wire after its
# moves, so its last slack is an estimate that the new wires move.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_5_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_6_route"}]

source $flow_dir/scripts/libraries.tcl
read_db $build_dir/$eco_source.odb
set ::clock_tree_built 1
set ::defer_constraints 1
source $flow_dir/scripts/session.tcl
source $flow_dir/scripts/route_retry.tcl

# routed nets by the extraction, new and changed nets by the placement estimate
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $build_dir/$eco_source.slow.spef
read_spef -corner fast $build_dir/$eco_source.fast.spef
read_constraints
set reports $build_dir/reports
file mkdir $reports
set prefix $reports/${eco_output}_before
source $flow_dir/scripts/report_paths.tcl
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
utl::report [format "timing eco: worst setup %.3f ns, worst hold %.3f ns before" $setup_before $hold_before]

# Flops and clock gates keep their masters, so that no clock pin moves and
# the clock tree's wires stay as the tree stage left them.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}

# misses only
# A margin of 0.1 ns covers the resized cells' own nets, whose routes
# replace the estimate: on the tenth build an endpoint sized to +0.051 ns
# ended at -0.002 ns on its new wires. The setup repair only sizes cells.
# Buffering and cloning build a net's tree from its global route, and on the
# tenth build's detailed route that stopped with RSZ-0074 at a net whose
# route reached one of its two pins. A pin swap would leave the routed wires
# on the old pins.
set limits_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set snapshot [cell_snapshot]
if {$setup_before < 0.1} {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}
if {$hold_before < 0.0} {
    repair_timing -hold -hold_margin 0.02
}
foreach inst $kept {
    $inst setDoNotTouch 0
}

# A larger cell loads its driver more. Each resized cell on a net with a
# slew or capacitance miss is taken back, since the tenth build's ECO left
# an SRAM read pin and a builder flop over their capacitance limits. The
# misses are read once from the checker's report, as a count per cell
# took minutes on this design.
proc limit_nets {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set nets {}
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        set name [lindex [regexp -inline {\S+} $line] 0]
        if {[catch {get_nets -of_objects [get_pins $name]} net] || [llength $net] != 1} continue
        dict set nets $net 1
    }
    close $stream
    return [dict keys $nets]
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$limits > $limits_before} {
    set resized {}
    foreach inst [changed_cells $snapshot] {
        if {[dict exists $snapshot [$inst getName]]} {
            dict set resized [$inst getName] [lindex [dict get $snapshot [$inst getName]] 0]
        }
    }
    set back 0
    foreach net [limit_nets $reports/${eco_output}_limits.txt] {
        foreach cell [get_cells -of_objects [get_pins -of_objects $net]] {
            set name [get_full_name $cell]
            if {[dict exists $resized $name]} {
                replace_cell $name [dict get $resized $name]
                dict unset resized $name
                incr back
            }
        }
    }
    utl::report "timing eco: $back resized cells taken back on nets with slew or capacitance misses"
}
set changed_insts [changed_cells $snapshot]
utl::report "timing eco: [llength $changed_insts] cells added or changed, [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and capacitance misses, $limits_before before"
utl::report [format "timing eco: worst setup %.3f ns, worst hold %.3f ns after the repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

if {[llength $changed_insts] == 0} {
    global_route -end_incremental
    write_db $build_dir/$eco_output.odb
    exit
}

legalize_changed $snapshot
set changed_insts [changed_cells $snapshot]
foreach inst $changed_insts {
    utl::report "timing eco: [$inst getName] [[$inst getMaster] getName]"
}
global_route -end_incremental
set unguided [unguided_nets]
if {[llength $unguided]} {
    global_route -congestion_iterations 100 -congestion_report_file $reports/${eco_output}_congestion.rpt
}

# The touched nets and those of abutting cells are routed again, clock nets
# aside, whose wires set the tree's skew.
set nets {}
foreach net [nets_around $changed_insts 1.0] {
    if {[$net getSigType] ne "CLOCK"} {
        lappend nets $net
    }
}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
}
set nets [lsort -unique $nets]
utl::report "timing eco: [destroy_wires $nets] nets routed again"

# A route that is not clean after 20 passes is given up, and the source
# database goes on unchanged with its misses, which sign-off then reports.
set route_args [list -output_drc $reports/${eco_output}_drc.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter 20]
set failed [catch {detailed_route_retry $route_args $nets} message]
if {$failed || [detailed_route_num_drvs] > 0} {
    set reason [expr {$failed ? $message : "[detailed_route_num_drvs] violations left"}]
    utl::warn FLW 45 "timing eco given up ($reason), $eco_source goes on as $eco_output"
    file copy -force $build_dir/$eco_source.odb $build_dir/$eco_output.odb
    file mtime $build_dir/$eco_output.odb [clock seconds]
    exit
}

set round 0
while {[check_antennas] && $round < 3} {
    set cells [llength [[ord::get_db_block] getInsts]]
    repair_antennas -ratio_margin 10
    if {[llength [[ord::get_db_block] getInsts]] == $cells} break
    detailed_route_retry $route_args
    incr round
}
check_antennas -report_file $reports/${eco_output}_antennas.rpt
if {![design_is_routed -verbose]} {
    utl::error FLW 46 "unrouted nets remain after the timing eco"
}
write_db $build_dir/$eco_output.odb
