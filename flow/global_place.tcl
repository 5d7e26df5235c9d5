source [file dirname [info script]]/settings.tcl

set stage_corners {slow}
source $flow_dir/scripts/libraries.tcl
read_db $build_dir/2_floorplan.odb
source $flow_dir/scripts/session.tcl

# tie cells, one per load
set tie_lib [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation $tie_separation $tie_lib/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation $tie_separation $tie_lib/sky130_fd_sc_hd__conb_1/HI

# global placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density $place_density {*}[expr {$place_timing_driven ? "-timing_driven" : ""}]

# SRAM interface registers
# Registers that drive a macro input and at most one other load, through at
# most an inverter, or that capture a macro output are moved beside the pin, so that the long wire
# between the macro and the logic lies on the register's other side, where
# buffers can split it. The legalizer then places them in the nearest row.
proc macro_pin_register {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        set inst [$other getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
            if {[llength [$net getITerms]] > 3} {
                return NULL
            }
            if {[regexp {__s?df} $master]} {
                return $inst
            }
            if {[regexp {__(clk)?inv_} $master]} {
                return [macro_pin_register [$inst findITerm A]]
            }
        } elseif {[$iterm isOutputSignal] && [$other isInputSignal] && [regexp {__s?df} $master]
                   && [llength [$net getITerms]] == 2} {
            return $inst
        }
    }
    return NULL
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set register [macro_pin_register $iterm]
        if {$register eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        # out of the macro by its halo and a row, on the side of the pin
        set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
        set clearance [expr {round(($row_halo + 3.0) * $dbu)}]
        switch $side {
            0 { set x [expr {[$box xMin] - $clearance}] }
            1 { set x [expr {[$box xMax] + $clearance}] }
            2 { set y [expr {[$box yMin] - $clearance}] }
            3 { set y [expr {[$box yMax] + $clearance}] }
        }
        $register setLocation $x $y
        incr moved
    }
}
utl::report "global placement: $moved SRAM interface registers moved beside their pins"

# scan chains, ordered by the placement
source $flow_dir/scripts/scan_stitch.tcl

# port buffers
buffer_ports -buffer_cell $port_buffer
global_connect

# The global placer leaves a few cells over the keep-out, which has no rows,
# so the result is legalized before the checks read it.
detailed_placement
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/3_1_place_gp.odb
