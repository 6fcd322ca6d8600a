# The functional constraints with 300 ps more setup uncertainty, which no SRAM path can absorb.
source constraints/l2c_tag_bank_func.sdc
set_clock_uncertainty -setup 330 [get_clocks clk]
