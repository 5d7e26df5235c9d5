source [file dirname [info script]]/settings.tcl
set mode $::env(CHECK_MODE)
set database [expr {$mode eq "grid" ? "$build_dir/2_floorplan.odb" : "$build_dir/3_1_place_gp.odb"}]

set stage_corners {slow}
source $flow_dir/scripts/libraries.tcl
read_db $database
set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures mode
    puts "FAIL $mode: $message"
    incr failures
}

# constraints, as the flow or as sign-off reads them
sta::redirect_string_begin
switch $mode {
    grid -
    flow { source $flow_dir/scripts/session.tcl }
    func { read_sdc $func_sdc }
    shift { read_sdc $project_root/constraints/shift.sdc }
}
set messages [sta::redirect_string_end]
puts $messages
foreach {line reason} [regexp -all -inline -line {^.*STA-\d+.*(not found|matches no|no .* matched).*$} $messages] {
    fail "constraint matches nothing: $line"
}

# unconstrained endpoints, once the chains are stitched
# check_setup also lists endpoints that only a set_max_delay bounds, such as a
# reset synchronizer's first stage behind an asynchronous port; those count
# as constrained when the timer finds a bounded path to them.
if {$mode ne "grid"} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set messages [sta::redirect_string_end]
    set loose {}
    foreach line [lrange [split $messages "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        set pins [get_pins -quiet $name]
        if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
            puts "bounded only by an exception: $name"
        } else {
            lappend loose $name
        }
    }
    if {[llength $loose]} {
        puts [join $loose "\n"]
        fail "[llength $loose] unconstrained endpoints"
    }
}

if {$mode eq "flow"} {
    # macros: fixed, inside the core, on the manufacturing grid, apart and out of the keep-out
    set core [$block getCoreArea]
    set keepout [list [expr {round(($die_width - $keepout_side) * 1000)}] 0 [expr {round($die_width * 1000)}] [expr {round($keepout_side * 1000)}]]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {[lindex [$inst getLocation] 0] % 5 || [lindex [$inst getLocation] 1] % 5} {
            fail "macro $name is off the manufacturing grid"
        }
        foreach {other other_rect} [concat $boxes [list keep-out $keepout]] {
            lassign $rect x1 y1 x2 y2
            lassign $other_rect u1 v1 u2 v2
            if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
                fail "macro $name overlaps $other"
            }
        }
        lappend boxes $name $rect
    }
    puts "checked [expr {[llength $boxes] / 2}] macros"

    # supply pins
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                }
                incr open
            }
        }
    }
    if {$open} {
        fail "$open supply pins are not connected"
    }
}

# The grid's shapes are checked on the floorplan, where only macros and taps
# are placed; cells that global placement has not yet put on rows would show
# as unconnected.
if {$mode eq "grid"} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "power grid of $net: $message"
        }
    }
}

if {$failures} {
    puts "ci checks in $mode mode: $failures failed"
    exit 1
}
puts "ci checks in $mode mode: passed"
