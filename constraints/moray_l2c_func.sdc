# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2222 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# MODE
# Functional mode: scan is off and the BIST select register holds 0, so the SRAM paths are
# timed without the BIST multiplexers. The register has only an inverted output (QN), which
# therefore holds 1.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins {bist_en$*/QN}]

source constraints/moray_l2c_common.sdc
source constraints/moray_l2c_budgets.sdc
source constraints/moray_l2c_crossings.sdc
