set_thread_count $threads

# the flow's constraints are the functional ones with scan_en and test_mode free
# The port budgets take their reference register from the clock arrivals
# that the session has when it reads them. A stage that reads parasitics
# sets ::defer_constraints and calls read_constraints after them: read
# before, on the final database, the fast report took a gated engine
# register 0.15 ns ahead of the mean and read hold on the station inputs at
# -0.100 ns, where sign-off, on its own parasitics, read +0.048 ns.
proc read_constraints {} {
    uplevel #0 {
        set ::scan_free 1
        read_sdc $func_sdc
        read_sdc $project_root/constraints/flow_scan.sdc
        read_sdc $project_root/constraints/flow_scan_out.sdc
    }
}
if {![info exists ::defer_constraints] || !$::defer_constraints} {
    read_constraints
}

# parasitics and cells
# Wire values per corner are fitted to the kit's maximum-RC (slow) and
# minimum-RC (fast) extraction, which sign-off uses, in place of the
# platform's single set.
source $platform_dir/setRC.tcl
source $flow_dir/layer_rc.tcl
foreach corner $stage_corners {
    dict for {layer values} [dict get $layer_rc $corner] {
        lassign $values capacitance resistance
        set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
    }
    dict for {cut resistance} [dict get $cut_rc $corner] {
        set_layer_rc -corner $corner -via $cut -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -layers {met1 met2}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
}
set_dont_use $dont_use

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
