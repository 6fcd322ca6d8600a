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
  input  logic [7:0]       id,

  // RESULT REGISTER
  // Set, way and mask are the lookup result's own register bits, loaded at the
  // same edge as the command, so the command keeps no second copy of them.
  input  logic [SET_W-1:0] set,
  input  logic [2:0]       way,
  input  logic [1:0]       mask,

  // PARTITION PINS
  output logic             da_cmd_valid,
  output logic [31:0]      da_cmd_data
);

  // A bank never sends WRITE_L1WB, the only opcode with bit 2 set, so bit 2 is not registered
  logic        command_valid;
  logic [1:0]  opcode;
  logic        valid_q;
  logic [1:0]  opcode_q;
  logic [7:0]  id_q;

  assign command_valid = read_to_l1 | read_to_slice | write_fill;
  assign opcode = ({2{read_to_l1}} & DA_READ_TO_L1[1:0])
                | ({2{read_to_slice}} & DA_READ_TO_SLICE[1:0])
                | ({2{write_fill}} & DA_WRITE_FILL[1:0]);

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
      opcode_q <= opcode;
      id_q <= id;
    end
  end

  always_comb begin
    da_cmd_data = '0;
    da_cmd_data[DACMD_OP +: 2] = opcode_q;
    da_cmd_data[DACMD_SET +: SET_W] = set;
    da_cmd_data[DACMD_WAY +: 3] = way;
    da_cmd_data[DACMD_MASK +: 2] = mask;
    da_cmd_data[DACMD_ID +: 8] = id_q;
  end

  assign da_cmd_valid = valid_q;

endmodule
