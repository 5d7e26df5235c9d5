# The flow leaves scan_en and test_mode free, so that its repair sees the
# shift paths. Both also reach ring_clk registers, where their clk budget
# does not apply: there they take a ring_clk budget of 40% of its period.
# Sign-off holds both ports by case analysis in every mode and never reads
# this file.
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 40.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_false_path -from [get_clocks clk] -through [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports {scan_en test_mode}] -to [get_clocks clk]
