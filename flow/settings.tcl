# paths
set flow_dir     [file normalize [file dirname [info script]]]
set project_root [file dirname $flow_dir]
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_root/build/segfit"}]
set views_dir    [expr {[info exists ::env(SRAM_VIEWS)] ? $::env(SRAM_VIEWS) : "$build_dir/views"}]
set pdk_root     [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/sky130hd
set func_sdc     $project_root/constraints/func.sdc
set threads      [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# libraries
set sram_masters {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set tech_lef     $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef     $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lefs    [lmap name $sram_masters {string cat $views_dir/$name.lef}]
set sram_libs    [lmap name $sram_masters {string cat $views_dir/${name}_TT_1p8V_25C.lib}]
set cell_libs    $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create \
    slow [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$sram_libs] \
    fast [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$sram_libs]]
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
}

# floorplan
# The die is 1.3:1 and sized for 44% utilization (standard cells with taps
# plus macros, over the core less the keep-out, after scan replacement), from
# the synthesis of commit 6c9d27e. runs/flow-floorplan.rst has the figures.
set die_width    3206.8
set die_height   2466.8
set core_margin  10.0
set site         unithd
set keepout_side [expr {sqrt(0.1 * $die_width * $die_height)}]
set keepout_layers {met1 met2 met3 met4}

# macro channels, from the core edge and between macros
set north_channel 80.0
set south_channel 60.0
set west_channel  40.0
set bank_gap      70.0
set stack_gap     100.0
set macro_halo    2.0
# rows stop further from a macro than the grid's halo, so that their rails survive
set row_halo      4.0
# a macro's top edge sits this far above a multiple of the row of 6.9 um
set macro_top_grid   6.9
set macro_top_offset 0.8

# pins
set pin_layer_horizontal met3
set pin_layer_vertical   met2
set pin_edge_clearance   20.0

# taps
set tap_master   sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# power grid
set rail_width   0.48
set strap_width  1.6
set met4_pitch   27.14
set met4_offset  13.57
set met5_pitch   27.2
set met5_offset  13.6

# scan
# Flops are replaced by their scan twins. The first stage of every
# synchronizer stays a plain flop, so no chain starts or ends on one.
set scan_twins {
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
    sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
    sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__sdfsbp_1
    sky130_fd_sc_hd__dfsbp_2 sky130_fd_sc_hd__sdfsbp_2
    sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
    sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
    sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__sdfbbp_1
    sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__sdfbbn_1
    sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__sdfbbn_2
    sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
}
set sync_first_stage {/(stage1|meta)(\\?\[\d+\\?\])?(\$|$)}
set scan_enable_port scan_en
# chains 0 to 7 in clk, chain 8 in ring_clk
set scan_chains {clk {0 1 2 3 4 5 6 7} ring_clk {8}}
set scan_enable_run 32
set scan_enable_buffer sky130_fd_sc_hd__buf_4
set scan_enable_trunk sky130_fd_sc_hd__buf_8
set scan_out_gate sky130_fd_sc_hd__and2_1

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set routing_adjustment 0.2

# placement
# Timing-driven global placement repairs the whole design at each of its two
# reweighting points. At 114,000 cells one point took 13 minutes of
# repair_design and over 30 of buffer rework on the slow corner alone, so the
# placer runs without it and placement repair follows (runs/flow-place.rst).
# At 0.55 the correlator reached 0.78 of its area once repaired and global
# routing overflowed over it; the core is about a quarter full of cells.
set place_density 0.45
set place_timing_driven 0
set tie_separation 5
set port_buffer sky130_fd_sc_hd__buf_4
