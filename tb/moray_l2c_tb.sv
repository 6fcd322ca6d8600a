// Self-checking top-level testbench of the Moray-L2C slice.
`timescale 1ns/1ps

module moray_l2c_tb;

  import l2c_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 1.111;
  real hclk_period_ns = 2.222;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // DUT PORTS
  logic        l1_req_valid;
  logic        l1_req_ready;
  logic [79:0] l1_req_data;
  logic        l1_rsp_valid;
  logic        l1_rsp_ready;
  logic [79:0] l1_rsp_data;
  logic         l1_wb_valid;
  logic         l1_wb_ready;
  logic [127:0] l1_wb_data;
  logic [7:0]   l1_wb_info;
  logic         ha_dn_valid;
  logic [63:0]  ha_dn_data;
  logic         ha_dn_credit;
  logic         ha_req_valid;
  logic [63:0]  ha_req_data;
  logic         ha_req_credit;
  logic         ha_rsp_valid;
  logic [143:0] ha_rsp_data;
  logic         ha_rsp_credit;
  logic [3:0]   da_cmd_valid;
  logic [127:0] da_cmd_data;
  logic         da_rdata_valid;
  logic [127:0] da_rdata;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  moray_l2c dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .l1_req_valid   (l1_req_valid),
    .l1_req_ready   (l1_req_ready),
    .l1_req_data    (l1_req_data),
    .l1_rsp_valid   (l1_rsp_valid),
    .l1_rsp_ready   (l1_rsp_ready),
    .l1_rsp_data    (l1_rsp_data),
    .l1_wb_valid    (l1_wb_valid),
    .l1_wb_ready    (l1_wb_ready),
    .l1_wb_data     (l1_wb_data),
    .l1_wb_info     (l1_wb_info),
    .ha_dn_valid    (ha_dn_valid),
    .ha_dn_data     (ha_dn_data),
    .ha_dn_credit   (ha_dn_credit),
    .ha_req_valid   (ha_req_valid),
    .ha_req_data    (ha_req_data),
    .ha_req_credit  (ha_req_credit),
    .ha_rsp_valid   (ha_rsp_valid),
    .ha_rsp_data    (ha_rsp_data),
    .ha_rsp_credit  (ha_rsp_credit),
    .da_cmd_valid   (da_cmd_valid),
    .da_cmd_data    (da_cmd_data),
    .da_rdata_valid (da_rdata_valid),
    .da_rdata       (da_rdata),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
  end

  `include "l2c_tb_common.svh"
  `include "l2c_tb_l1.svh"
  `include "l2c_tb_home.svh"
  `include "l2c_tb_arrays.svh"
  `include "l2c_tb_monitor.svh"
  `include "l2c_tb_ahb.svh"
  `include "l2c_tb_tests.svh"

endmodule
