# SYNTHESIS
set design moray_l2c
set rtl_files {rtl/l2c_pkg.sv rtl/l2c_sync2.sv rtl/l2c_reset_sync.sv rtl/l2c_clock_gate.sv rtl/l2c_sram_2p64x64.sv rtl/l2c_l1_port.sv rtl/l2c_bank_router.sv rtl/l2c_match_hub.sv rtl/l2c_mshr_file.sv rtl/l2c_victim_buffer.sv rtl/l2c_probe_queue.sv rtl/l2c_home_port.sv rtl/l2c_mbist_ctrl.sv rtl/l2c_ahb_regs.sv rtl/moray_l2c.sv}
set vt_list {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set macros {fakeregfile_64x64}
set blackboxes {l2c_tag_bank fakeregfile_64x64}
set extra_lefs {build/moray_l2c/bank/l2c_tag_bank.lef}
set extra_gds {build/l2c_tag_bank/final.gds}
set extra_libs {build/moray_l2c/bank/l2c_tag_bank_slow.lib}
set extra_libs_fast {build/moray_l2c/bank/l2c_tag_bank_fast.lib}
set infer_clock_gates 0
set clock_period 1111

# FLOORPLAN
set core_margin 0.27
set floorplan_script flow/top/floorplan.py
set macro_halo 0
set bank_estimate 151.524x82.08
set bank_channel 12.0
set spine_height 54.0
set bank_gap 11.88
set buffer_halo 2.16
set victim_gap 8.64
# Rows of the middle channel end this far above the banks' south edge (see floorplan.py).
set channel_foot 18.9

# PINS
set pins_script flow/top/pins.py
# Placed again once the power grid exists, off the straps of each pin's layer.
set pins_after_pdn flow/top/pins.py
set pins_north {ahb_ hclk hresetn scan_}
set pins_south {da_}
set pins_east {ha_}
set pins_west {l1_}
set pins_notch {clk rst_n}
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M6
set pin_layer_over_banks M7

# SCAN
set sync_first_stage {*_sync.stage1_q*}
set scan_enable scan_en
set max_chain 700

# POWER GRID
set pdn_script flow/top/pdn.tcl
set tap_distance 25

# PLACEMENT AND ROUTING
set min_route_layer M2
set max_route_layer M7
set place_density 0.62
# The west half and the pocket meet only in the 71 um between the spine's foot and the notch.
# Left alone, the placer put the MSHR file in the west half and the match hub and the probe
# queue in the pocket, and 2,541 nets crossed there. The MSHR file's registers are held in the
# pocket by the home port, as the floorplan places them, and the probe queue's in the west
# half beside the L1 port, which cut the crossing nets to 1,945 in a trial placement.
set place_anchors {u_mshr_file.* 170 78 280 120 u_probe_queue.* 60 78 135 128}
# Repair buffers long nets from the north pins over the west column, which has no rows, and the
# nearest row can be 170 um away.
set dpl_max_displacement {200 200}
set repair_mode mbist
set repair_free_ports {scan_en}
# Repair times the banks' arcs 21% slower than sign-off does (1.27 in place of 1.05): on the
# views, the worst path out of bank 1 read +9.1 ps, and -60.4 ps in flat timing, most of it in
# the wire between the bank's output buffer, 68 um inside the bank, and the top's first gate.
# The pattern matches the four banks alone: u_bank* also matched 100 of the top's own cells.
set partition_derate {u_bank? 1.27}
# Functional SRAM paths keep 40 ps at sign-off, and the routed top has lost about 20 ps against
# its global-route estimates, so repair sees the victim-buffer macros' setup about 30 ps larger
# than the constraints' 58 ps. The banks' views give each input one setup value at a sharp edge,
# and flat timing read the decision leg into bank 3's SRAMs 53 ps short of the view, so repair
# also sees the banks' input checks 10% larger (44 ps on the 437 ps of mch_data).
set repair_check_derate {lib_cells */fakeregfile_64x64 1.75 cells u_bank? 1.10}

# TIMING
set modes {func shift mbist}
set timed_modes {func mbist}
set sdc_dir constraints
