source [file dirname [info script]]/settings.tcl
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/synth.v"}]

# design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
set stage_corners {slow}
source $flow_dir/scripts/libraries.tcl
read_verilog $netlist
link_design segfit

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# outline
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/make_tracks.tcl
source $flow_dir/scripts/session.tcl
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# keep-out
# The southeast square is left to the guard ring of the chip's PLL: no rows,
# no cells and no met1 to met4 shapes, supply straps included.
set keepout_left [expr {$die_width - $keepout_side}]
create_blockage -region [list $keepout_left $core_bottom $core_right $keepout_side]
foreach name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        [um $keepout_left] 0 [um $die_width] [um $keepout_side]
}
# A row whose lower rail would reach into the keep-out is cut too: with the
# die of commit 6c9d27e the keep-out's top fell 0.03 um below a row, the
# grid left that rail out, and the row's taps had no VDD (PSM-0069).
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [um [expr {$keepout_side + 0.5}]] || [$box xMax] <= [um $keepout_left]} continue
    set site_width [[$row getSite] getWidth]
    set sites [expr {([um $keepout_left] - [$box xMin]) / $site_width}]
    odb::dbRow_create $block [$row getName] [$row getSite] [$box xMin] [$box yMin] \
        [$row getOrient] [$row getDirection] $sites $site_width
    odb::dbRow_destroy $row
}

# macros
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![regexp {station\\?\[(\d+)\\?\]} [$inst getName] -> station]} {
        utl::error FLW 1 "macro [$inst getName] has no station index in its name"
    }
    switch [$master getName] {
        sky130_sram_1kbyte_1rw1r_8x1024_8 { dict set macros ped$station $inst }
        sky130_sram_2kbyte_1rw1r_32x512_8 { dict set macros oot$station $inst }
        default { utl::error FLW 2 "unexpected macro [$master getName]" }
    }
}
foreach key {ped0 ped1 ped2 ped3 oot0 oot1 oot2 oot3} {
    if {![dict exists $macros $key]} {
        utl::error FLW 3 "macro $key not found"
    }
}

proc macro_size {key} {
    global macros dbu
    set master [[dict get $macros $key] getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Top edges go 0.8 um above a multiple of 6.9 um, where the SRAM pins routed
# cleanly; a north macro moves down to it and a south macro up.
proc top_edge {limit direction} {
    global macro_top_grid macro_top_offset
    set steps [expr {($limit - $macro_top_offset) / $macro_top_grid}]
    set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
    return [expr {$steps * $macro_top_grid + $macro_top_offset}]
}

proc place_sram {key x top orient} {
    global macros
    lassign [macro_size $key] width height
    set inst [dict get $macros $key]
    $inst setOrient $orient
    $inst setLocation [um $x] [um [expr {$top - $height}]]
    $inst setPlacementStatus FIRM
    return [expr {$x + $width}]
}

# North bank, west to east, mirrored so that the read ports face south
set north_top [top_edge [expr {$core_top - $north_channel}] down]
set x [expr {$core_left + $west_channel}]
foreach key {ped0 ped1 oot0 oot1} {
    set x [expr {[place_sram $key $x $north_top MX] + $bank_gap}]
}
set north_row_east [expr {$x - $bank_gap}]

# South bank, station 3 then station 2, pedestals under their buffers
lassign [macro_size ped3] ped_width ped_height
lassign [macro_size oot3] oot_width oot_height
set ped_top [top_edge [expr {$core_bottom + $south_channel + $ped_height}] up]
set oot_top [top_edge [expr {$ped_top + $stack_gap + $oot_height}] up]
set x [expr {$core_left + $west_channel}]
foreach station {3 2} {
    place_sram ped$station $x $ped_top R0
    set x [expr {[place_sram oot$station $x $oot_top R0] + $bank_gap}]
}
set south_bank_east [expr {$x - $bank_gap}]
if {$south_bank_east > $keepout_left - $bank_gap} {
    utl::error FLW 4 "south bank reaches the keep-out"
}
if {$oot_top > $north_top - [lindex [macro_size ped0] 1] - 400} {
    utl::error FLW 5 "channel between the banks under 400 um"
}

# Soft blockages between facing macros keep the mouths of their channels
# free for routing. The gap between a pedestal SRAM and its buffer holds the
# read capture registers, so it stays open.
proc soft_blockage_between {west east} {
    global macros
    set box_west [[dict get $macros $west] getBBox]
    set box_east [[dict get $macros $east] getBBox]
    set low [expr {max([$box_west yMin], [$box_east yMin])}]
    set high [expr {min([$box_west yMax], [$box_east yMax])}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] [$box_west xMax] $low [$box_east xMin] $high]
    $blockage setSoft
}
soft_blockage_between ped0 ped1
soft_blockage_between ped1 oot0
soft_blockage_between oot0 oot1
soft_blockage_between oot3 oot2

# rows under the macros and their halo
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# pins
# Station ports enter in the channel between the banks, station 0 northmost.
set west_low [expr {$oot_top + $pin_edge_clearance}]
set west_high [expr {$north_top - [lindex [macro_size ped0] 1] - $pin_edge_clearance}]
set span [expr {($west_high - $west_low) / 4.0}]
foreach station {0 1 2 3} {
    set high [expr {$west_high - $station * $span}]
    set low [expr {$high - $span}]
    set_io_pin_constraint -region left:[format %.2f $low]-[format %.2f $high] \
        -pin_names [get_ports st${station}_*]
}
set_io_pin_constraint -region right:[format %.2f [expr {$keepout_side + $pin_edge_clearance}]]-[format %.2f [expr {$core_top - $pin_edge_clearance}]] \
    -pin_names [get_ports trk_*]
set_io_pin_constraint -region top:[format %.2f [expr {$north_row_east + $pin_edge_clearance}]]-[format %.2f [expr {$core_right - $pin_edge_clearance}]] \
    -pin_names [get_ports {ring_* scan_* test_mode}]
set_io_pin_constraint -region bottom:[format %.2f [expr {$keepout_left - 100}]]-[format %.2f [expr {$keepout_left - $pin_edge_clearance}]] \
    -pin_names [get_ports {clk rst_n}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master

# scan replacement
source $flow_dir/scripts/scan_replace.tcl

# power grid
source $flow_dir/scripts/pdn.tcl

# utilization by the plan's definition
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_master} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set keepout_core [expr {($core_right - $keepout_left) * ($keepout_side - $core_bottom)}]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_area - $keepout_core)}]
utl::report [format "cells %.0f um2, taps %.0f um2 in %.0f um2 of rows, macros %.0f um2, core less keep-out %.0f um2" \
    $cell_area $tap_area $row_area $macro_area [expr {$core_area - $keepout_core}]]
utl::report [format "utilization %.2f%%" $utilization]

check_setup
write_db $build_dir/2_floorplan.odb
