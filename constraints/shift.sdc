# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# scan shift: every scan flop takes its scan input, the raw resets bypass their synchronizers and clock gates are open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
# the SRAMs have a typical view only, so they take 10% both ways
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*_1rw1r_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*_1rw1r_*]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports trk_*]

source /opt/signoff/sdc.tcl

# ports in clk, 40% of the shift period
set outside [at_mean_arrival clk]
set inputs [get_ports [list scan_en test_mode st*_valid st*_data* trk_ready {*}[lmap chain {0 1 2 3 4 5 6 7} {string cat scan_in\[$chain\]}]]]
set outputs [get_ports [list st*_ready trk_valid trk_data* {*}[lmap chain {0 1 2 3 4 5 6 7} {string cat scan_out\[$chain\]}]]]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# ports in ring_clk, 40% of the shift period
# chain 8 shifts in ring_clk
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 20.0 [get_ports {ring_din scan_in[8]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_din scan_in[8]}]
set_output_delay {*}$outside -max 20.0 [get_ports {ring_dout scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_dout scan_out[8]}]

# asynchronous resets
# rst_n and ring_rst_n are asynchronous to both clocks; in test mode they
# reach the registers directly. They are bounded rather than budgeted, and
# carry no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# No chain crosses between the clocks, but the first stages of the
# synchronizers stay plain flops and still see the other clock. They keep the
# functional bound, and hold does not apply between the clocks.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# slew
# The SRAM views limit address and mask slew to 0.04 ns, which no standard
# cell meets at any corner. The flow reads views without that limit, and the
# design-wide 0.75 ns below holds those pins as well.
set_max_transition 0.75 [current_design]
