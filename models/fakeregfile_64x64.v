// Behavioural model of the ASAP7 fakeregfile_64x64 two-port register file with bench fault injection.
module fakeregfile_64x64 (
  input              rclk,
  input              wclk,
  input              ren_in,
  input              wen_in,
  input       [5:0]  raddr_in,
  input       [5:0]  waddr_in,
  input       [63:0] wdata_in,
  input       [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:63];
  string instance_path;

  initial instance_path = $sformatf("%m");

  function automatic [63:0] faulty(input [5:0] address, input [63:0] word);
    faulty = word;
    for (int i = 0; i < 2; i++)
      if (l2c_fault_pkg::selected(i, instance_path) && l2c_fault_pkg::faults[i].address == address
          && l2c_fault_pkg::faults[i].reads_left != 0) begin
        faulty[l2c_fault_pkg::faults[i].bit_index] = l2c_fault_pkg::faults[i].stuck_value;
        if (l2c_fault_pkg::faults[i].reads_left > 0)
          l2c_fault_pkg::faults[i].reads_left = l2c_fault_pkg::faults[i].reads_left - 1;
      end
  endfunction

  // Mask bit 1 writes its data bit
  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= faulty(raddr_in, mem[raddr_in]);

endmodule
