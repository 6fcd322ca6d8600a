  // AHB-LITE MASTER
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_BIST_CTRL = 12'h004;
  localparam logic [11:0] REG_BIST_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL = 12'h00C;
  localparam logic [11:0] REG_BIST_ADDR = 12'h010;
  localparam logic [11:0] REG_ERROR_STATUS = 12'h080;
  localparam logic [11:0] REG_SLICE_INFO = 12'h084;
  localparam logic [31:0] ID_VALUE = 32'h4C32_4301;

  logic hreset_sync1 = 1'b1;
  logic hreset_sync2 = 1'b1;
  longint hclk_cycle = 0;
  longint hclk_release_cycle = -100;
  real last_write_done_ns = 0.0;
  longint last_access_hcycle = 0;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  always @(posedge hclk) begin
    hclk_cycle++;
    if (!hreset_sync2 && ahb_hreadyout)
      fail("ahb_hreadyout high during the hclk reset");
    if (hresetn && hreset_sync1 && !hreset_sync2)
      hclk_release_cycle = hclk_cycle;
    hreset_sync1 <= hresetn;
    hreset_sync2 <= hreset_sync1;
  end

  // Driven and sampled at falling edges, so what is seen there is what the next rising edge takes
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    while (!ahb_hreadyout)
      @(negedge hclk);
    last_access_hcycle = hclk_cycle + 1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    while (!ahb_hreadyout)
      @(negedge hclk);
    rdata = ahb_hrdata;
    if (ahb_hresp)
      fail($sformatf("AHB %s of 0x%03h answered ERROR", write ? "write" : "read", address));
    last_write_done_ns = $realtime + hclk_period_ns / 2.0;
    @(negedge hclk);
    ahb_hwdata = 32'h0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(address, 1'b0, 32'h0, data);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(address, 1'b1, data, unused);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("AHB read of 0x%03h gave %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // Back-to-back reads of one register, an address phase at every hclk edge, for count reads.
  // Gives the clk cycle of the first read with a masked bit set, or -1.
  task automatic ahb_read_stream(input logic [11:0] address, input int count, input logic [31:0] mask, output longint seen);
    seen = -1;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    for (int i = 0; i < count; i++) begin
      @(negedge hclk);
      if (i == count - 1) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("AHB read of 0x%03h not answered OKAY with zero wait states", address));
      if ((ahb_hrdata & mask) != 0 && seen < 0)
        seen = cycle;
    end
    @(negedge hclk);
  endtask
