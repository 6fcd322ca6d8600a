# DERATES
# 5% on-chip variation everywhere, the partition's views included, which write_timing_model
# writes without derate. 10% more on the victim-buffer macros, whose Liberty is typical only. A
# derate on a library cell replaces the global one, so they carry the product of both, on their
# access and on their setup check.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.855 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.155 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.155 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT GROUPS
set l1_inputs [get_ports {l1_req_valid l1_req_data[*] l1_rsp_ready l1_wb_valid l1_wb_data[*] l1_wb_info[*]}]
set l1_outputs [get_ports {l1_req_ready l1_rsp_valid l1_rsp_data[*] l1_wb_ready}]
set da_inputs [get_ports {da_rdata_valid da_rdata[*]}]
set da_outputs [get_ports {da_cmd_valid[*] da_cmd_data[*]}]
set ha_inputs [get_ports {ha_dn_valid ha_dn_data[*] ha_req_credit ha_rsp_credit}]
set ha_outputs [get_ports {ha_dn_credit ha_req_valid ha_req_data[*] ha_rsp_valid ha_rsp_data[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Chain 14 is the top's hclk chain, every other chain runs on clk
set hclk_scan_inputs [get_ports {scan_in[14]}]
set hclk_scan_outputs [get_ports {scan_out[14]}]
set clk_scan_inputs {}
set clk_scan_outputs {}
foreach port [get_ports {scan_in[*]}] {
    if {[get_full_name $port] ne "scan_in\[14\]"} { lappend clk_scan_inputs $port }
}
foreach port [get_ports {scan_out[*]}] {
    if {[get_full_name $port] ne "scan_out\[14\]"} { lappend clk_scan_outputs $port }
}
