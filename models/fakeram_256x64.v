// Behavioural model of the ASAP7 fakeram_256x64 with write-replace semantics and bench fault injection.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];
  string instance_path;

  initial instance_path = $sformatf("%m");

  function automatic [63:0] faulty(input [7:0] address, input [63:0] word);
    faulty = word;
    for (int i = 0; i < 2; i++)
      if (l2c_fault_pkg::selected(i, instance_path) && l2c_fault_pkg::faults[i].address == address
          && l2c_fault_pkg::faults[i].reads_left != 0) begin
        faulty[l2c_fault_pkg::faults[i].bit_index] = l2c_fault_pkg::faults[i].stuck_value;
        if (l2c_fault_pkg::faults[i].reads_left > 0)
          l2c_fault_pkg::faults[i].reads_left = l2c_fault_pkg::faults[i].reads_left - 1;
      end
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= faulty(addr_in, mem[addr_in]);
    end
    else
      rd_out <= 'x;
  end

endmodule
