// March C- sequencer for the 22 macros of the slice.
module l2c_mbist_ctrl
  import l2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,            // synchronized start level
  output logic                  start_ack,        // start level taken, back to hclk

  // BROADCAST
  output logic                  bist_en,
  output logic [3:0]            bist_op,
  output logic [7:0]            bist_addr,
  output logic                  bist_clear,

  // RESULTS
  input  logic [BANKS-1:0][4:0]  bank_fail,
  input  logic [BANKS-1:0][39:0] bank_fail_addr,
  input  logic [1:0]             vb_fail,
  input  logic [1:0][7:0]        vb_fail_addr,
  output logic                  done,
  output logic [21:0]           fail,
  output logic [21:0][7:0]      fail_addr
);

  localparam logic [3:0] OP_W0 = 4'b0010;
  localparam logic [3:0] OP_W1 = 4'b0110;
  localparam logic [3:0] OP_R0 = 4'b1001;
  localparam logic [3:0] OP_R1 = 4'b1101;

  // The last read is compared three edges after it leaves here, and the rest is margin.
  localparam int DRAIN_CYCLES = 6;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_RUN = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;

  logic [1:0] state_q;
  logic       start_previous_q;
  logic       start_pending_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       step_q;
  logic [2:0] drain_q;
  logic       done_q;
  logic       bist_en_q;
  logic [2:0] bist_op_q;      // read, write, background
  logic [7:0] bist_addr_q;
  logic       bist_clear_q;
  logic       start_edge;
  logic       drain_end;
  logic       run_start;
  logic       last_step;
  logic       descending;
  logic       last_address;
  logic [3:0] operation;

  // START EDGE
  // The edge register follows the synchronized level in reset too. A reset of either domain
  // alone then makes no edge. Its value goes back to hclk as the acknowledgement of the level.
  always_ff @(posedge clk) begin
    start_previous_q <= start;
  end

  assign start_edge = start & ~start_previous_q;
  assign start_ack = start_previous_q;

  // START OF A RUN
  // An edge during a run starts another run when it ends, with no done in between. After a reset
  // of hclk alone, software cannot see a run that is still going and may start one at any time.
  assign drain_end = (state_q == STATE_DRAIN) & (drain_q == 3'd1);
  assign run_start = (state_q == STATE_IDLE) ? start_edge : drain_end & (start_edge | start_pending_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending_q <= 1'b0;
    end else if (run_start) begin
      start_pending_q <= 1'b0;
    end else if (start_edge) begin
      start_pending_q <= 1'b1;
    end
  end

  // MARCH ELEMENTS
  always_comb begin
    last_step = 1'b1;
    descending = 1'b0;
    operation = OP_R0;
    case (element_q)
      3'd0: begin
        operation = OP_W0;
      end
      3'd1: begin
        last_step = step_q;
        operation = step_q ? OP_W1 : OP_R0;
      end
      3'd2: begin
        last_step = step_q;
        operation = step_q ? OP_W0 : OP_R1;
      end
      3'd3: begin
        last_step = step_q;
        descending = 1'b1;
        operation = step_q ? OP_W1 : OP_R0;
      end
      3'd4: begin
        last_step = step_q;
        descending = 1'b1;
        operation = step_q ? OP_W0 : OP_R1;
      end
      default: begin
        operation = OP_R0;
      end
    endcase
  end

  assign last_address = descending ? (address_q == 8'd0) : (address_q == 8'hFF);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      done_q <= 1'b0;
      element_q <= '0;
      address_q <= '0;
      step_q <= 1'b0;
      drain_q <= '0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (run_start) begin
            state_q <= STATE_RUN;
            done_q <= 1'b0;
            element_q <= '0;
            address_q <= '0;
            step_q <= 1'b0;
          end
        end
        STATE_RUN: begin
          if (!last_step) begin
            step_q <= 1'b1;
          end else begin
            step_q <= 1'b0;
            if (!last_address) begin
              address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
            end else if (element_q == 3'd5) begin
              state_q <= STATE_DRAIN;
              drain_q <= 3'(DRAIN_CYCLES);
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 8'hFF : 8'h00;
            end
          end
        end
        default: begin
          drain_q <= drain_q - 3'd1;
          if (run_start) begin
            state_q <= STATE_RUN;
            element_q <= '0;
            address_q <= '0;
            step_q <= 1'b0;
          end else if (drain_end) begin
            state_q <= STATE_IDLE;
            done_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // BROADCAST REGISTERS
  // bist_en_q is the BIST select that the functional mode holds at 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_op_q <= '0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q <= (state_q == STATE_IDLE) ? start_edge : 1'b1;
      bist_op_q <= (state_q == STATE_RUN) ? operation[2:0] : 3'd0;
      bist_clear_q <= run_start;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= address_q;
  end

  // March C- compares every read, so the compare bit is the read bit
  assign bist_en = bist_en_q;
  assign bist_op = {bist_op_q[0], bist_op_q};
  assign bist_addr = bist_addr_q;
  assign bist_clear = bist_clear_q;
  assign done = done_q;

  // RESULT ORDER
  // Macro 5b+m is SRAM m of bank b, and macros 20 and 21 are the victim-buffer halves.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < 5; m++) begin
        fail[5 * b + m] = bank_fail[b][m];
        fail_addr[5 * b + m] = bank_fail_addr[b][8 * m +: 8];
      end
    end
    fail[20] = vb_fail[0];
    fail[21] = vb_fail[1];
    fail_addr[20] = vb_fail_addr[0];
    fail_addr[21] = vb_fail_addr[1];
  end

endmodule
