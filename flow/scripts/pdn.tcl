# supply connections
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# standard cell grid
# met4 straps stop at the keep-out's obstruction, and met5 straps run from
# the west edge to the east edge across it.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM supply rings, from the met5 straps
define_pdn_grid -name sram -macro -cells $sram_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# feed points
# With its met5 straps extended to the boundary, pdngen pins each strap end
# on the west and east edges. Those pins are the only feeds of the grid and
# the sources of the static drop analysis.
set die [$block getDieArea]
set sources [open $build_dir/power_sources.txt w]
foreach net_name {VDD VSS} {
    set count 0
    foreach pin [[$block findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
                utl::error FLW 20 "$net_name pin at ([$box xMin] [$box yMin]) is not on the west or east edge"
            }
            puts $sources [format "%s %s %.3f %.3f" $net_name [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            incr count
        }
    }
    utl::report "$net_name fed at $count strap ends"
}
close $sources
