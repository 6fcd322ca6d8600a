# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2222 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# MODE
# At-speed memory BIST: scan is off and the BIST select is left free, so the BIST paths and
# the select's own path to the collars are timed at 0.9 GHz.
set_case_analysis 0 [get_ports scan_en]

source constraints/moray_l2c_common.sdc
source constraints/moray_l2c_budgets.sdc
source constraints/moray_l2c_crossings.sdc
