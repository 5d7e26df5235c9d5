source [file dirname [info script]]/settings.tcl

source $flow_dir/scripts/libraries.tcl
read_db $build_dir/3_place.odb
source $flow_dir/scripts/session.tcl
estimate_parasitics -placement

# clock trees for clk and ring_clk
# The SRAM clock pins are taken out first. The tree builder would give them
# a tree of their own, which landed 1.4 ns off the registers.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        foreach name {clk0 clk1} {
            set clock_pin [$inst findITerm $name]
            lappend sram_clock_pins $clock_pin
            $clock_pin disconnect
        }
    }
}

set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 30
set clock_cluster_diameter 80
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# a buffer beside each clock port, ahead of the root buffer
source $flow_dir/scripts/clock_port_buffer.tcl
foreach port {clk ring_clk} {
    utl::report "clock port $port: buffer drives [buffer_clock_port $port $clock_root_buffer] loads"
}

# gated groups and SRAMs against the ungated registers
set_propagated_clock [all_clocks]
set clock_balance_clock clk
set clock_balance_tolerance 0.10
set clock_balance_rounds 12
set clock_balance_buffer sky130_fd_sc_hd__clkbuf_2
set clock_balance_inputs {st*_valid st*_data* trk_ready scan_in*}
set clock_balance_outputs {st*_ready trk_valid trk_data* scan_out*}
set clock_balance_port_tolerance 0.25
set clock_balance_port_slack 0.5
# Leaves within 0.20 ns at ss read within 150 ps at tt on the tree's
# estimate. Copies of a leaf driver stop once the net above them reaches
# 0.50 ns, to keep routing's margin to the 0.75 ns slew limit.
set clock_balance_slew 0.20
set clock_balance_copy_slew 0.50
source $flow_dir/scripts/clock_balance.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The port budgets count from the mean clock arrival at the registers, which
# the constraints read from the built tree, so they are read again here.
set ::clock_tree_built 1
read_sdc $func_sdc
read_sdc $project_root/constraints/flow_scan.sdc
read_sdc $project_root/constraints/flow_scan_out.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup at the slow corner, then hold at the fast one
# The margins leave room for routing and extracted parasitics.
set cts_setup_margin 0.10
set cts_hold_margin 0.05
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
set reports $build_dir/reports
file mkdir $reports
set prefix $reports/4_cts
report_clock_skew -digits 3 > $reports/4_cts_skew.rpt
report_clock_latency -digits 3 >> $reports/4_cts_skew.rpt
source $flow_dir/scripts/report_paths.tcl
report_worst_slack -max -digits 3 > $reports/4_cts_summary.rpt
report_tns -digits 3 >> $reports/4_cts_summary.rpt
report_worst_slack -min -digits 3 >> $reports/4_cts_summary.rpt
report_tns -min -digits 3 >> $reports/4_cts_summary.rpt
report_design_area >> $reports/4_cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
write_db $build_dir/4_cts.odb
