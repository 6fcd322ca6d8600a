# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# At-speed memory BIST: shift is off, and bist_en stays free so that the collar paths and
# the select's own path are both timed.
set_case_analysis 0 [get_ports scan_en]

source constraints/l2c_tag_bank_common.sdc

# SCAN
# 40% of the period, as at the slice's own pins.
set_input_delay {*}$outside -max 444 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
