// L1 request, response and writeback links at the west pins.
module l2c_l1_port
  import l2c_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // L1 REQUEST
  input  logic                     l1_req_valid,
  output logic                     l1_req_ready,
  input  logic [79:0]              l1_req_data,

  // L1 RESPONSE
  output logic                     l1_rsp_valid,
  input  logic                     l1_rsp_ready,
  output logic [79:0]              l1_rsp_data,

  // L1 WRITEBACK
  input  logic                     l1_wb_valid,
  output logic                     l1_wb_ready,
  input  logic [7:0]               l1_wb_info,

  // REQUESTS TO THE ROUTER
  output logic                     up_valid,
  output logic [63:0]              up_req,
  input  logic                     up_ready,

  // BANK RESULTS
  input  logic [BANKS-1:0]         res_valid,
  input  logic [BANKS-1:0][127:0]  res_data,
  output logic                     rsp_stall,

  // GRANTS OF A FILLED MSHR
  output logic [4:0]               fill_id,
  input  logic [2:0]               fill_count,
  input  logic [3:0][8:0]          fill_miss,
  output logic                     retire_valid,
  output logic [4:0]               retire_id,

  // L1 ANSWERS
  output logic                     answer_valid,
  output logic                     answer_source,
  output logic [1:0]               answer_kind
);

  localparam int REQ_DEPTH = 2;
  localparam int RSP_DEPTH = 32;
  localparam int RSP_STALL_LEVEL = 12;

  localparam logic [2:0] RECORD_GRANT = 3'd0;
  localparam logic [2:0] RECORD_WB_GRANT = 3'd1;
  localparam logic [2:0] RECORD_WB_CANCEL = 3'd2;
  localparam logic [2:0] RECORD_INV = 3'd3;
  localparam logic [2:0] RECORD_FILL = 3'd4;

  // A record is one decision: {line, transaction id or MSHR, L1 mask, unique, kind}
  localparam int RECORD_W = 3 + 1 + 2 + 8 + LINE_W;

  // Request and response registers hold the message fields below the reserved bits
  localparam int REQUEST_W = L1REQ_LINE + LINE_W;
  localparam int MESSAGE_W = L1RSP_LINE + LINE_W;

  // REQUEST PATH
  logic                        req_ready_q;
  logic                        req_pin_valid_q;
  logic [REQUEST_W-1:0]        req_pin_data_q;
  logic [REQ_DEPTH-1:0][REQUEST_W-1:0] req_fifo_q;
  logic                        req_write_q;
  logic                        req_read_q;
  logic [1:0]                  req_count_q;
  logic [1:0]                  req_count_next;
  logic [REQUEST_W-1:0]        router_message;
  logic                        req_empty;
  logic                        req_push;
  logic                        req_pop;

  // WRITEBACK INFO
  logic                        wb_pin_valid_q;
  logic [1:0]                  wb_pin_kind_q;
  logic                        wb_pin_source_q;
  logic                        wb_pin_last_q;

  // RESPONSE QUEUE
  logic [RSP_DEPTH-1:0][RECORD_W-1:0] rsp_fifo_q;
  logic [4:0]                  rsp_write_q;
  logic [4:0]                  rsp_read_q;
  logic [5:0]                  rsp_count_q;
  logic [5:0]                  rsp_count_pushed;
  logic [5:0]                  rsp_count_next;
  logic                        rsp_stall_q;
  logic [BANKS-1:0]            record_push;
  logic [BANKS-1:0][RECORD_W-1:0] record_data;
  logic [BANKS-1:0][4:0]       record_slot;
  logic [2:0]                  record_count;
  logic [3:0]                  lane_valid;
  logic [3:0][RECORD_W-1:0]       lane_data;
  logic [3:0][2:0]             lane_row;

  // HEAD RECORD AND EXPANSION
  logic                        head_valid_q;
  logic [RECORD_W-1:0]         head_q;
  logic                        head_free;
  logic                        queue_any;
  logic                        queue_pop;
  logic [2:0]                  head_kind;
  logic                        head_unique;
  logic [1:0]                  head_mask;
  logic [7:0]                  head_txn;
  logic [LINE_W-1:0]           head_line;
  logic [1:0]                  step_q;
  logic                        inv_first_done_q;
  logic                        emit;
  logic                        emit_last;
  logic [MESSAGE_W-1:0]        message;

  // OUTPUT BUFFER AND PIN REGISTER
  logic [1:0][MESSAGE_W-1:0]   buffer_q;
  logic [1:0]                  buffer_count_q;
  logic                        buffer_write_q;
  logic                        buffer_read_q;
  logic                        buffer_room;
  logic                        buffer_any;
  logic                        buffer_pop;
  logic                        out_valid_q;
  logic [MESSAGE_W-1:0]        out_data_q;
  logic                        out_free;

  // REQUEST PIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pin_valid_q <= 1'b0;
    end else begin
      req_pin_valid_q <= l1_req_valid & l1_req_ready & (l1_req_data[L1REQ_OP +: 2] != 2'd3);
    end
    req_pin_data_q <= l1_req_data[REQUEST_W-1:0];
  end

  // REQUEST SKID FIFO
  // The pin register falls through to the router while the FIFO is empty.
  assign req_empty = (req_count_q == 2'd0);
  assign up_valid = req_empty ? req_pin_valid_q : 1'b1;
  assign router_message = req_empty ? req_pin_data_q : req_fifo_q[req_read_q];

  // Bank request fields
  always_comb begin
    up_req = '0;
    up_req[RQ_KIND +: 3] = {1'b0, router_message[L1REQ_OP +: 2]};
    up_req[RQ_LINE +: LINE_W] = router_message[L1REQ_LINE +: LINE_W];
    up_req[RQ_SRC] = router_message[L1REQ_SRC];
    up_req[RQ_ID +: 8] = router_message[L1REQ_TXN +: 8];
  end

  assign req_pop = up_valid & up_ready & ~req_empty;
  assign req_push = req_pin_valid_q & ~(req_empty & up_ready);

  always_ff @(posedge clk) begin
    if (req_push) begin
      req_fifo_q[req_write_q] <= req_pin_data_q;
    end
  end

  assign req_count_next = req_count_q + 2'(req_push) - 2'(req_pop);

  // Registered ready leaves room for the pin register and one more transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_write_q <= '0;
      req_read_q <= '0;
      req_count_q <= '0;
      req_ready_q <= 1'b1;
    end else begin
      if (req_push) begin
        req_write_q <= ~req_write_q;
      end
      if (req_pop) begin
        req_read_q <= ~req_read_q;
      end
      req_count_q <= req_count_next;
      req_ready_q <= (req_count_next <= 2'(REQ_DEPTH - 2));
    end
  end

  assign l1_req_ready = req_ready_q & rst_n;

  // WRITEBACK LINK
  // l1_wb is always sunk outside reset; its data goes to the data arrays only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_pin_valid_q <= 1'b0;
    end else begin
      wb_pin_valid_q <= l1_wb_valid;
    end
    wb_pin_kind_q <= l1_wb_info[WBINFO_KIND +: 2];
    wb_pin_source_q <= l1_wb_info[WBINFO_SRC];
    wb_pin_last_q <= l1_wb_info[WBINFO_LAST];
  end

  assign l1_wb_ready = rst_n;
  assign answer_valid = wb_pin_valid_q & wb_pin_last_q;
  assign answer_source = wb_pin_source_q;
  assign answer_kind = wb_pin_kind_q;

  // RESPONSE RECORDS
  // An INV names the line in the victim-line field, the victim's when a miss evicts it.
  always_comb begin
    logic [4:0] offset;
    logic [3:0] outcome;
    offset = '0;
    for (int b = 0; b < BANKS; b++) begin
      outcome = res_data[b][RES_OUTCOME +: 4];
      record_push[b] = 1'b0;
      record_data[b] = '0;
      record_data[b][14 +: LINE_W] = res_data[b][RES_LINE +: LINE_W];
      record_data[b][6 +: 8] = res_data[b][RES_ID +: 8];
      record_data[b][3] = res_data[b][RES_UNIQUE];
      case (outcome)
        OUT_HIT: begin
          record_push[b] = res_valid[b];
          record_data[b][0 +: 3] = RECORD_GRANT;
          record_data[b][4 +: 2] = res_data[b][RES_SRC] ? 2'b10 : 2'b01;
        end
        OUT_PUT_GRANT: begin
          record_push[b] = res_valid[b];
          record_data[b][0 +: 3] = RECORD_WB_GRANT;
          record_data[b][4 +: 2] = 2'b10;
        end
        OUT_PUT_STALE: begin
          record_push[b] = res_valid[b];
          record_data[b][0 +: 3] = RECORD_WB_CANCEL;
          record_data[b][4 +: 2] = 2'b10;
        end
        OUT_BACK_INV: begin
          record_push[b] = res_valid[b] & (|res_data[b][RES_MASK +: 2]);
          record_data[b][0 +: 3] = RECORD_INV;
          record_data[b][4 +: 2] = res_data[b][RES_MASK +: 2];
          record_data[b][14 +: LINE_W] = res_data[b][RES_VICTIM_LINE +: LINE_W];
        end
        OUT_FILL_DONE: begin
          record_push[b] = res_valid[b];
          record_data[b][0 +: 3] = RECORD_FILL;
        end
        default: begin
          record_push[b] = 1'b0;
        end
      endcase
      record_slot[b] = rsp_write_q + offset;
      offset = offset + 5'(record_push[b]);
    end
    record_count = 3'(offset);
  end

  // The queue is four interleaved columns. Each column takes at most one record a cycle, and
  // only the column inputs need a bank multiplexer.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lane_valid[c] = 1'b0;
      lane_data[c] = '0;
      lane_row[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (record_push[b] && record_slot[b][1:0] == 2'(c)) begin
          lane_valid[c] = 1'b1;
          lane_data[c] = lane_data[c] | record_data[b];
          lane_row[c] = lane_row[c] | record_slot[b][4:2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RSP_DEPTH; e++) begin
      if (lane_valid[e % 4] && lane_row[e % 4] == 3'(e / 4)) begin
        rsp_fifo_q[e] <= lane_data[e % 4];
      end
    end
  end

  // HEAD RECORD
  // The oldest record is registered before it is expanded, so the queue read and the MSHR read
  // of a fill never share a cycle.
  assign queue_any = (rsp_count_q != 6'd0);
  assign head_free = ~head_valid_q | (emit & emit_last);
  assign queue_pop = head_free & queue_any;

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_q <= rsp_fifo_q[rsp_read_q];
    end
  end

  // RESPONSE EXPANSION
  assign head_kind = head_q[0 +: 3];
  assign head_unique = head_q[3];
  assign head_mask = head_q[4 +: 2];
  assign head_txn = head_q[6 +: 8];
  assign head_line = head_q[14 +: LINE_W];
  assign fill_id = head_txn[4:0];

  assign emit = head_valid_q & buffer_room;

  always_comb begin
    message = '0;
    message[L1RSP_LINE +: LINE_W] = head_line;
    message[L1RSP_TXN +: 8] = head_txn;
    message[L1RSP_DST] = head_mask[1];
    emit_last = 1'b1;
    case (head_kind)
      RECORD_GRANT: begin
        message[L1RSP_OP +: 3] = head_unique ? L1_GRANT_M : L1_GRANT_S;
      end
      RECORD_WB_GRANT: begin
        message[L1RSP_OP +: 3] = L1_WB_GRANT;
      end
      RECORD_WB_CANCEL: begin
        message[L1RSP_OP +: 3] = L1_WB_CANCEL;
      end
      RECORD_INV: begin
        message[L1RSP_OP +: 3] = L1_INV;
        message[L1RSP_TXN +: 8] = '0;
        message[L1RSP_DST] = ~head_mask[0] | inv_first_done_q;
        emit_last = ~(head_mask[0] & head_mask[1] & ~inv_first_done_q);
      end
      default: begin
        message[L1RSP_OP +: 3] = head_unique ? L1_GRANT_M : L1_GRANT_S;
        message[L1RSP_DST] = fill_miss[step_q][0];
        message[L1RSP_TXN +: 8] = fill_miss[step_q][8:1];
        emit_last = (3'(step_q) + 3'd1 >= fill_count);
      end
    endcase
  end

  // The pop is late in the cycle, so it only selects between two counts added without it. The
  // stall level ignores the pop and may assert one cycle early.
  assign rsp_count_pushed = rsp_count_q + 6'(record_count);
  assign rsp_count_next = queue_pop ? rsp_count_pushed - 6'd1 : rsp_count_pushed;

  assign retire_valid = emit & emit_last & (head_kind == RECORD_FILL);
  assign retire_id = head_txn[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_write_q <= '0;
      rsp_read_q <= '0;
      rsp_count_q <= '0;
      rsp_stall_q <= 1'b0;
      head_valid_q <= 1'b0;
      step_q <= '0;
      inv_first_done_q <= 1'b0;
    end else begin
      rsp_write_q <= rsp_write_q + 5'(record_count);
      rsp_count_q <= rsp_count_next;
      rsp_stall_q <= (rsp_count_pushed > 6'(RSP_STALL_LEVEL));
      if (queue_pop) begin
        rsp_read_q <= rsp_read_q + 5'd1;
      end
      if (head_free) begin
        head_valid_q <= queue_any;
      end
      if (emit) begin
        if (emit_last) begin
          step_q <= '0;
          inv_first_done_q <= 1'b0;
        end else begin
          step_q <= step_q + 2'd1;
          inv_first_done_q <= 1'b1;
        end
      end
    end
  end

  // OUTPUT BUFFER
  // Two messages wait between the expansion and the pin register. The expansion sees only the
  // registered count, which keeps l1_rsp_ready out of the queue and the MSHR read, and two
  // entries still allow a message every cycle.
  assign buffer_room = (buffer_count_q != 2'd2);
  assign buffer_any = (buffer_count_q != 2'd0);
  assign out_free = ~out_valid_q | l1_rsp_ready;
  assign buffer_pop = out_free & buffer_any;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (emit && buffer_write_q == 1'(e)) begin
        buffer_q[e] <= message;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count_q <= '0;
      buffer_write_q <= 1'b0;
      buffer_read_q <= 1'b0;
    end else begin
      buffer_count_q <= buffer_count_q + 2'(emit) - 2'(buffer_pop);
      if (emit) begin
        buffer_write_q <= ~buffer_write_q;
      end
      if (buffer_pop) begin
        buffer_read_q <= ~buffer_read_q;
      end
    end
  end

  // L1_RSP PIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= buffer_any;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      out_data_q <= buffer_q[buffer_read_q];
    end
  end

  assign l1_rsp_valid = out_valid_q & rst_n;
  assign l1_rsp_data = 80'(out_data_q);
  assign rsp_stall = rsp_stall_q;

endmodule
