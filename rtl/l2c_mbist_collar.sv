// BIST multiplexers, read compare and first-fail capture for the five SRAMs of a tag bank.
module l2c_mbist_collar #(
  parameter int MACROS = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // BIST BROADCAST
  // bist_* are registered at the first edge, reach the SRAMs at the second and the compare result is registered at the third
  input  logic                         bist_en,
  input  logic [3:0]                   bist_op,
  input  logic [7:0]                   bist_addr,
  input  logic                         bist_clear,
  output logic [MACROS-1:0]            bist_fail,
  output logic [MACROS-1:0][7:0]       bist_fail_addr,
  output logic                         bist_active,

  // FUNCTIONAL SIDE
  input  logic [MACROS-1:0]            func_ce,
  input  logic [MACROS-1:0]            func_we,
  input  logic [7:0]                   func_addr [MACROS],
  input  logic [63:0]                  func_wdata [MACROS],

  // MACRO SIDE
  output logic [MACROS-1:0]            sram_ce,
  output logic [MACROS-1:0]            sram_we,
  output logic [7:0]                   sram_addr [MACROS],
  output logic [63:0]                  sram_wdata [MACROS],
  input  logic [63:0]                  sram_rdata [MACROS]
);

  logic                    select_q;
  logic                    read_q;
  logic                    write_q;
  logic                    compare_q;
  logic                    clear_q;
  logic                    background_q;
  logic [7:0]              addr_q;
  logic                    check_q;
  logic                    expect_q;
  logic [7:0]              check_addr_q;
  logic [MACROS-1:0]       mismatch;
  logic [MACROS-1:0]       fail_q;
  logic [MACROS-1:0][7:0]  fail_addr_q;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      compare_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      select_q <= bist_en;
      read_q <= bist_op[0];
      write_q <= bist_op[1];
      compare_q <= bist_op[0] & bist_op[3];
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    background_q <= bist_op[2];
    addr_q <= bist_addr;
  end

  assign bist_active = select_q;

  // SRAM MULTIPLEXERS
  for (genvar m = 0; m < MACROS; m++) begin : g_mux
    assign sram_ce[m] = select_q ? (read_q | write_q) : func_ce[m];
    assign sram_we[m] = select_q ? write_q : func_we[m];
    assign sram_addr[m] = select_q ? addr_q : func_addr[m];
    assign sram_wdata[m] = select_q ? {64{background_q}} : func_wdata[m];
  end

  // COMPARE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= select_q & read_q & compare_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= background_q;
    check_addr_q <= addr_q;
  end

  // FAIL FLAGS
  // Results are cleared by bist_clear at the start of a run and never by reset,
  // so they stay stable for the AHB side after a reset of clk alone.
  for (genvar m = 0; m < MACROS; m++) begin : g_check
    assign mismatch[m] = check_q & (|(sram_rdata[m] ^ {64{expect_q}}));

    always_ff @(posedge clk) begin
      if (clear_q) begin
        fail_q[m] <= 1'b0;
        fail_addr_q[m] <= '0;
      end else if (mismatch[m] & ~fail_q[m]) begin
        fail_q[m] <= 1'b1;
        fail_addr_q[m] <= check_addr_q;
      end
    end
  end

  assign bist_fail = fail_q;
  assign bist_fail_addr = fail_addr_q;

endmodule
