// Active-low reset synchronizer, asserted at once and released on the second clock edge.
module l2c_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  // The only asynchronous reset in the design. Every other flop resets
  // synchronously from rst_sync_n because the ASAP7 scan flops have no reset pin.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_sync_n = stage2_q;

endmodule
