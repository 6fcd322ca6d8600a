# SYNTHESIS
set design l2c_tag_bank
set vt_list {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set macros {fakeram_256x64}
set extra_lefs {}
set extra_libs {}
set infer_clock_gates 1
# The mapper sees SRAM read data at time zero, so its target leaves out the
# derated 252 ps access and 58 ps setup of the SRAM paths (1111 - 252 - 58).
set clock_period 800

# FLOORPLAN
# The outline was fixed at RTL freeze, from the frozen RTL's cells at 54% (see the specification's
# Partition area and S), so the top's square keeps its side. The starting utilization follows.
set die_area {0 0 139.536 72.36}
set utilization 54
set aspect 0.5
set core_margin 2.16
set floorplan_script flow/bank/macros.py
set macro_halo 1.08
set macro_channel 16.2

# PINS
set pins_north {clk rst_n req_ lkp_ mch_ res_ rsp_stall bist_ scan_}
set pins_south {}
set pins_east {da_cmd_}
set pins_west {}
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4

# SCAN
set sync_first_stage {*stage1_q*}
set scan_enable scan_en
set max_chain 700

# POWER GRID
set pdn_script flow/bank/pdn.tcl
set tap_distance 25

# PLACEMENT AND ROUTING
set min_route_layer M2
set max_route_layer M6
set place_density 0.65

# TIMING
set modes {func shift mbist}
set timed_modes {func mbist}
set sdc_dir constraints
