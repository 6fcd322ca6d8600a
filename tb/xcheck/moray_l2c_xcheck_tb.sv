// Four-state reset bench: resets the slice from all-X and checks that no control output stays unknown.
`timescale 1ns / 1ps

module moray_l2c_xcheck_tb #(
  parameter int SCAN_CHAINS = 47
);

  localparam int BANKS = 4;
  localparam realtime CLK_HALF = 0.5555;
  localparam realtime HCLK_HALF = 1.1115;
  localparam int IDLE_CYCLES = 400;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // hclk starts a third of a cycle late so that its edges never line up with clk.
  always #(CLK_HALF) clk = ~clk;
  initial begin
    #(HCLK_HALF / 3.0);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // PORTS
  // Data that no valid qualifies is driven unknown, as the far side may leave it.
  logic                     l1_req_ready;
  logic                     l1_rsp_valid;
  logic [79:0]              l1_rsp_data;
  logic                     l1_wb_ready;
  logic                     ha_dn_credit;
  logic                     ha_req_valid;
  logic [63:0]              ha_req_data;
  logic                     ha_rsp_valid;
  logic [143:0]             ha_rsp_data;
  logic [BANKS-1:0]         da_cmd_valid;
  logic [32*BANKS-1:0]      da_cmd_data;
  logic [31:0]              ahb_hrdata;
  logic                     ahb_hreadyout;
  logic                     ahb_hresp;
  logic [SCAN_CHAINS-1:0]   scan_out;

  moray_l2c dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .l1_req_valid   (1'b0),
    .l1_req_ready   (l1_req_ready),
    .l1_req_data    (80'bx),
    .l1_rsp_valid   (l1_rsp_valid),
    .l1_rsp_ready   (1'b1),
    .l1_rsp_data    (l1_rsp_data),
    .l1_wb_valid    (1'b0),
    .l1_wb_ready    (l1_wb_ready),
    .l1_wb_data     (128'bx),
    .l1_wb_info     (8'bx),
    .ha_dn_valid    (1'b0),
    .ha_dn_data     (64'bx),
    .ha_dn_credit   (ha_dn_credit),
    .ha_req_valid   (ha_req_valid),
    .ha_req_data    (ha_req_data),
    .ha_req_credit  (1'b0),
    .ha_rsp_valid   (ha_rsp_valid),
    .ha_rsp_data    (ha_rsp_data),
    .ha_rsp_credit  (1'b0),
    .da_cmd_valid   (da_cmd_valid),
    .da_cmd_data    (da_cmd_data),
    .da_rdata_valid (1'b0),
    .da_rdata       (128'bx),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'bx),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'bx),
    .ahb_hsize      (3'bx),
    .ahb_hwdata     (32'bx),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'bx}}),
    .scan_out       (scan_out)
  );

  // CHECKS
  string phase = "reset";
  bit    clk_checked = 0;
  bit    hclk_checked = 0;
  int    clk_cycles = 0;
  int    hclk_cycles = 0;
  int    unknown = 0;

  task automatic report(string name);
    unknown++;
    if (unknown <= 20)
      $display("XCHECK unknown %s at %t, phase %s", name, $realtime, phase);
  endtask

  // ahb_hrdata counts only in a read data phase, and the bus stays idle here.
  always @(negedge clk) begin
    if (clk_checked) begin
      clk_cycles++;
      if ($isunknown(l1_req_ready)) report("l1_req_ready");
      if ($isunknown(l1_rsp_valid)) report("l1_rsp_valid");
      if ($isunknown(l1_wb_ready)) report("l1_wb_ready");
      if ($isunknown(ha_dn_credit)) report("ha_dn_credit");
      if ($isunknown(ha_req_valid)) report("ha_req_valid");
      if ($isunknown(ha_rsp_valid)) report("ha_rsp_valid");
      if ($isunknown(da_cmd_valid)) report("da_cmd_valid");
      if ($isunknown(scan_out)) report("scan_out");
      if (l1_rsp_valid === 1'b1 && $isunknown(l1_rsp_data)) report("l1_rsp_data");
      if (ha_req_valid === 1'b1 && $isunknown(ha_req_data)) report("ha_req_data");
      if (ha_rsp_valid === 1'b1 && $isunknown(ha_rsp_data)) report("ha_rsp_data");
      for (int b = 0; b < BANKS; b++)
        if (da_cmd_valid[b] === 1'b1 && $isunknown(da_cmd_data[32*b +: 32]))
          report($sformatf("da_cmd_data[%0d]", b));
    end
  end

  always @(negedge hclk) begin
    if (hclk_checked) begin
      hclk_cycles++;
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) report("ahb_hresp");
    end
  end

  task automatic idle(int cycles);
    int earlier;
    earlier = unknown;
    repeat (cycles) @(posedge clk);
    $display("XCHECK phase %s: %0d clk and %0d hclk cycles checked so far, %0d unknown in this phase",
             phase, clk_cycles, hclk_cycles, unknown - earlier);
  endtask

  // SEQUENCE
  // Checking starts when the reset pins rise and goes on through the later resets alone.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (8) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
    @(negedge hclk);
    #(0.2);
    hresetn = 1'b1;
    clk_checked = 1;
    hclk_checked = 1;
    phase = "both resets";
    idle(IDLE_CYCLES);

    phase = "clk reset alone";
    #(0.3);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
    idle(IDLE_CYCLES);

    phase = "hclk reset alone";
    @(negedge hclk);
    #(0.2);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(0.2);
    hresetn = 1'b1;
    idle(IDLE_CYCLES);

    $display("XCHECK %s", unknown == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
