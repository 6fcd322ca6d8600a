// Two-flop synchronizer for levels arriving from another clock domain.
module l2c_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1_q;  // metastable stage, kept out of the scan chains
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= async_in;
    stage2_q <= stage1_q;
  end

  assign sync_out = stage2_q;

endmodule
