# CLOCKS
# The tester drives both clock ports at 100 MHz during shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# MODE
# Scan shift: every chain shifts through the scan inputs of its flops.
set_case_analysis 1 [get_ports scan_en]

source constraints/moray_l2c_common.sdc

# TESTER BUDGET
# 4.0 ns of the 10 ns period on each side of every port, against the clock of its registers.
source /opt/signoff/sdc.tcl
set clk_inputs [concat $l1_inputs $da_inputs $ha_inputs $clk_scan_inputs [get_ports rst_n]]
set clk_outputs [concat $l1_outputs $da_outputs $ha_outputs $clk_scan_outputs]
set hclk_inputs [concat $ahb_inputs $hclk_scan_inputs [get_ports hresetn]]
set hclk_outputs [concat $ahb_outputs $hclk_scan_outputs]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 4000 $hclk_inputs
set_input_delay {*}$outside -min 0 $hclk_inputs
set_output_delay {*}$outside -max 4000 $hclk_outputs
set_output_delay {*}$outside -min 0 $hclk_outputs

source constraints/moray_l2c_crossings.sdc
