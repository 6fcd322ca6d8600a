# The top's functional constraints with clk at 300 ps, which no layout can meet: the partition's
# SRAM read path alone needs its derated 252 ps access and 58 ps setup.

# CLOCKS
create_clock -name clk -period 300 [get_ports clk]
create_clock -name hclk -period 2222 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins {bist_en$*/QN}]

source constraints/moray_l2c_common.sdc
source constraints/moray_l2c_budgets.sdc
source constraints/moray_l2c_crossings.sdc
