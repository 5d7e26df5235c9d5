# A clock port drives the tree's root buffer over a long met4 wire. With no
# diffusion on the port's side, that wire is an antenna on the root buffer's
# gate (ratio 1,150 against 400 on clk, 962 on ring_clk), and antenna diodes
# are kept off clock nets. A buffer beside the port drives the wire instead,
# so that its output diffusion takes the charge, and the port's own net stays
# a few microns long. It also sets the root wire's slew by an on-chip driver
# in place of the port's assumed driving cell.
proc buffer_clock_port {port master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]

    set tree_net [odb::dbNet_create $block "${port}_port"]
    $tree_net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $tree_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_port_$port"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $tree_net

    # the nearest point inside the core; detailed placement legalizes it
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [llength $loads]
}
