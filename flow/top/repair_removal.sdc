# RESET REMOVAL
# As the shift mode times it: each reset port against the tester's budget, from the register
# nearest the mean arrival of its clock.
source /opt/signoff/sdc.tcl
unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports hresetn]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports hresetn]
