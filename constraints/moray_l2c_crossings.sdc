# CLOCK-DOMAIN CROSSINGS
# clk and hclk are asynchronous. Every path between them ends either on the first stage of a
# two-flop synchronizer or on the AHB read-data register, which samples BIST results that
# stay still from the end of a run and are read only behind the synchronized done flag.
# Each is bounded by one period of its capture clock, without hold.
set start_sync [get_pins {u_ahb_regs.u_start_sync.stage1_q$*/D}]
set flag_syncs [get_pins {u_ahb_regs.u_ack_sync.stage1_q$*/D u_ahb_regs.u_done_sync.stage1_q$*/D u_ahb_regs.u_error_sync.stage1_q$*/D}]
set read_data [get_pins {ahb_hrdata[*]$*/D}]

# The BIST start request is set on hclk and read on clk only through its synchronizer
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to $start_sync
set_false_path -hold -from [get_clocks hclk] -to $start_sync

# The start acknowledgement and the BIST done and parity-error flags are read on hclk only
# through their synchronizers. The done view relies on this bound being one hclk period.
set_max_delay 2222 -ignore_clock_latency -from [get_clocks clk] -to $flag_syncs
set_false_path -hold -from [get_clocks clk] -to $flag_syncs

# BIST results stay still after a run and are read over AHB-Lite only behind the synchronized done flag
set_max_delay 2222 -ignore_clock_latency -from [get_clocks clk] -to $read_data
set_false_path -hold -from [get_clocks clk] -to $read_data
