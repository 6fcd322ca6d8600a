// Data-array command register of one tag bank.
module l2c_da_command
  import l2c_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // DECIDE CYCLE
  input  logic             load,
  input  logic             read_to_l1,
  input  logic             read_to_slice,
  input  logic             write_fill,
  input  logic [SET_W-1:0] set,
  input  logic [2:0]       way,
  input  logic [1:0]       mask,
  input  logic [7:0]       id,

  // PARTITION PINS
  output logic             da_cmd_valid,
  output logic [31:0]      da_cmd_data
);

  logic        command_valid;
  logic [2:0]  opcode;
  logic [31:0] command;
  logic        valid_q;
  logic [31:0] data_q;

  assign command_valid = read_to_l1 | read_to_slice | write_fill;
  assign opcode = ({3{read_to_l1}} & DA_READ_TO_L1)
                | ({3{read_to_slice}} & DA_READ_TO_SLICE)
                | ({3{write_fill}} & DA_WRITE_FILL);

  always_comb begin
    command = '0;
    command[DACMD_OP +: 3] = opcode;
    command[DACMD_SET +: SET_W] = set;
    command[DACMD_WAY +: 3] = way;
    command[DACMD_MASK +: 2] = mask;
    command[DACMD_ID +: 8] = id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= command_valid;
    end
  end

  // Loaded on every decided lookup so the enable does not wait for the outcome
  always_ff @(posedge clk) begin
    if (load) begin
      data_q <= command;
    end
  end

  assign da_cmd_valid = valid_q;
  assign da_cmd_data = data_q;

endmodule
