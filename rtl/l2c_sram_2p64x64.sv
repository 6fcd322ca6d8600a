// Two-port 64x64 register file of the victim buffer, one clock for both ports.
module l2c_sram_2p64x64 (
  input  logic        clk,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,      // registered by the macro, valid after the read edge
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_en),
    .wen_in    (write_en),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
