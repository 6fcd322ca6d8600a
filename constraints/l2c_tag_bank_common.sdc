# DERATES
# 5% on-chip variation on every cell and net, and 10% more on the SRAMs, whose Liberty is typical
# only. A derate on a library cell replaces the global one, so the SRAMs carry the product of both,
# on their access and on their setup check.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.855 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.155 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.155 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Delays outside the partition, counted from the mean clock arrival at its registers.
# Each one is the top register's clock to Q or setup, the wire to the pin at 0.6 ps/um
# and the top logic at the far end. Minimum delays are zero.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ROUTER
set_input_delay {*}$outside -max 270 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max 300 [get_ports {req_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_credit[*]}]

# MATCH HUB
set_output_delay {*}$outside -max 650 [get_ports {lkp_valid lkp_line[*] lkp_need[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lkp_valid lkp_line[*] lkp_need[*]}]
set_input_delay {*}$outside -max 270 [get_ports {mch_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {mch_data[*]}]

# RESULTS
set_output_delay {*}$outside -max 460 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max 270 [get_ports rsp_stall]
set_input_delay {*}$outside -min 0 [get_ports rsp_stall]

# DATA ARRAYS
set_output_delay {*}$outside -max 270 [get_ports {da_cmd_valid da_cmd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {da_cmd_valid da_cmd_data[*]}]

# MEMORY BIST
set_input_delay {*}$outside -max 270 [get_ports {bist_en bist_op[*] bist_addr[*] bist_clear}]
set_input_delay {*}$outside -min 0 [get_ports {bist_en bist_op[*] bist_addr[*] bist_clear}]
set_output_delay {*}$outside -max 260 [get_ports {bist_fail[*] bist_fail_addr[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_fail[*] bist_fail_addr[*]}]

# RESET
# The top's synchronizer output also passes its own fanout buffers.
set_input_delay {*}$outside -max 350 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
