# PORT BUDGETS
# Delays outside the slice, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# L1 links
set_input_delay {*}$outside -max 445 $l1_inputs
set_input_delay {*}$outside -min 0 $l1_inputs
set_output_delay {*}$outside -max 445 $l1_outputs
set_output_delay {*}$outside -min 0 $l1_outputs

# Data arrays
set_input_delay {*}$outside -max 500 $da_inputs
set_input_delay {*}$outside -min 0 $da_inputs
set_output_delay {*}$outside -max 500 $da_outputs
set_output_delay {*}$outside -min 0 $da_outputs

# Home agent
set_input_delay {*}$outside -max 610 $ha_inputs
set_input_delay {*}$outside -min 0 $ha_inputs
set_output_delay {*}$outside -max 610 $ha_outputs
set_output_delay {*}$outside -min 0 $ha_outputs

# Scan data, held still by the tester outside shift, given 40% of the period as in shift
set_input_delay {*}$outside -max 444 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 444 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs

set outside [at_mean_arrival hclk]

# AHB-Lite
set_input_delay {*}$outside -max 1100 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1100 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# hclk scan chain
set_input_delay {*}$outside -max 889 $hclk_scan_inputs
set_input_delay {*}$outside -min 0 $hclk_scan_inputs
set_output_delay {*}$outside -max 889 $hclk_scan_outputs
set_output_delay {*}$outside -min 0 $hclk_scan_outputs

# RESETS
# Each reset pin clears both stages of its own synchronizer and reaches nothing else, so its
# release is bounded by one period of its clock, without hold. l1_wb_ready and ahb_hreadyout
# follow the second stage, so they fall as soon as their reset is asserted.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2222 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
