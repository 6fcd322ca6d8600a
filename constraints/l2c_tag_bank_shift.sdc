# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/l2c_tag_bank_common.sdc

# SCAN
# The tester's 4.0 ns and 234 ps of wire to the slice's north pins.
set_input_delay {*}$outside -max 4250 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
