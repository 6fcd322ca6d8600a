// Home-agent channels at the east pins: probes and grants down, requests and responses up.
module l2c_home_port
  import l2c_pkg::*;
#(
  parameter int MSHR_COUNT = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  // HA_DN PINS
  input  logic                ha_dn_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]         ha_dn_data,         // reserved bits [63:51] are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                ha_dn_credit,

  // DOWN CLASS TO THE ROUTER
  output logic                dn_valid,
  output logic [63:0]         dn_req,
  input  logic                dn_ready,

  // WAY OF EACH MSHR
  input  logic [MSHR_COUNT-1:0][2:0] mshr_way,

  // PROBE QUEUE ENTRY
  input  logic                probe_alloc_ready,
  input  logic [3:0]          probe_alloc_index,
  output logic                probe_alloc_valid,
  output logic [7:0]          probe_alloc_id,
  output logic [LINE_W-1:0]   probe_alloc_line,

  // GRANT LEAVING FOR ITS BANK
  output logic                grant_sent,
  output logic [4:0]          grant_sent_id,

  // HA_REQ
  output logic                ha_req_valid,
  output logic [63:0]         ha_req_data,
  input  logic                ha_req_credit,
  input  logic                mshr_req_valid,
  input  logic [63:0]         mshr_req_data,
  output logic                mshr_req_taken,
  input  logic                wb_req_valid,
  input  logic [63:0]         wb_req_data,
  output logic                wb_req_taken,

  // HA_RSP
  output logic                ha_rsp_valid,
  output logic [143:0]        ha_rsp_data,
  input  logic                ha_rsp_credit,
  input  logic                header_valid,
  input  logic [143:0]        header_data,
  output logic                header_taken,
  input  logic                beat_valid,
  input  logic [143:0]        beat_data,
  output logic                beat_taken
);

  // DOWN CHANNEL
  localparam int DN_FIFO = DN_CREDITS - 1;            // the head register holds one more
  localparam int DN_MSG_W = HADN_LINE + LINE_W;       // kind, id and line

  logic                            dn_pin_valid_q;
  logic [DN_MSG_W-1:0]             dn_pin_data_q;
  logic [2:0]                      pin_kind;
  logic                            pin_probe;
  logic                            pin_grant;
  logic                            pin_known;
  logic                            pin_take;
  logic                            pin_drop;
  logic                            head_valid_q;
  logic [DN_MSG_W-1:0]             head_q;
  logic                            head_probe_q;
  logic                            head_grant_q;
  logic                            head_load;
  logic                            dn_head_valid;
  logic [DN_MSG_W-1:0]             dn_head;
  logic                            dn_probe;
  logic                            dn_grant;
  logic                            dn_send;
  logic [DN_FIFO-1:0][DN_MSG_W-1:0] dn_fifo_q;
  logic [DN_FIFO-1:0]              dn_fifo_probe_q;
  logic [DN_FIFO-1:0]              dn_fifo_grant_q;
  logic [DN_FIFO-1:0]              dn_write_q;        // one-hot
  logic [DN_FIFO-1:0]              dn_read_q;         // one-hot
  logic                            dn_fifo_any_q;
  logic [1:0]                      dn_fifo_count_q;
  logic                            dn_push;
  logic                            dn_pop;
  logic [DN_MSG_W-1:0]             fifo_head;
  logic                            fifo_head_probe;
  logic                            fifo_head_grant;
  logic [2:0]                      credit_pending_q;
  logic                            credit_q;

  // UP CHANNELS
  // MSHR and victim-buffer indices fit in five bits, and reserved bits are not registered.
  localparam int REQ_ID_W = 5;
  localparam int RSP_W = HARSP_ID + 8;

  logic                            req_credit_pin_q;
  logic [3:0]                      req_credits_q;
  logic                            req_turn_q;
  logic                            req_send;
  logic                            req_pick_wb;
  logic                            req_valid_q;
  logic [63:0]                     req_data;
  logic [1:0]                      req_kind_q;
  logic [REQ_ID_W-1:0]             req_id_q;
  logic [LINE_W-1:0]               req_line_q;
  logic                            rsp_credit_pin_q;
  logic [3:0]                      rsp_credits_q;
  logic                            rsp_send;
  logic                            rsp_valid_q;
  logic [RSP_W-1:0]                rsp_data_q;

  // HA_DN PIN REGISTER
  // Messages that arrive during a clk reset are dropped, because the reset is a link reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_pin_valid_q <= 1'b0;
    end else begin
      dn_pin_valid_q <= ha_dn_valid;
    end
    dn_pin_data_q <= ha_dn_data[DN_MSG_W-1:0];
  end

  assign pin_kind = dn_pin_data_q[HADN_KIND +: 3];
  assign pin_probe = (pin_kind == HA_PROBE_INV) | (pin_kind == HA_PROBE_SHARED);
  assign pin_grant = (pin_kind == HA_GRANT_S) | (pin_kind == HA_GRANT_E) | (pin_kind == HA_GRANT_M);
  assign pin_known = pin_probe | pin_grant | (pin_kind == HA_WB_GRANT);
  assign pin_take = dn_pin_valid_q & pin_known;
  assign pin_drop = dn_pin_valid_q & ~pin_known;

  // HEAD SELECTION
  // The head register is the oldest message. While it is empty the FIFO is empty too, and the
  // pin register is offered to the router directly, so an idle channel adds no cycle.
  assign dn_head_valid = head_valid_q | pin_take;
  assign dn_head = head_valid_q ? head_q : dn_pin_data_q;
  assign dn_probe = head_valid_q ? head_probe_q : pin_probe;
  assign dn_grant = head_valid_q ? head_grant_q : pin_grant;

  assign dn_valid = dn_head_valid & (~dn_probe | probe_alloc_ready);
  assign dn_send = dn_valid & dn_ready;

  // ARRIVAL-ORDER FIFO
  // Every message behind a valid head is written at the write pointer. The pointer advances
  // only when the message stays, so no write enable waits for the router's decision.
  assign dn_push = pin_take & head_valid_q & ~(dn_send & ~dn_fifo_any_q);
  assign dn_pop = head_valid_q & dn_send & dn_fifo_any_q;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DN_FIFO; e++) begin
      if (pin_take && head_valid_q && dn_write_q[e]) begin
        dn_fifo_q[e] <= dn_pin_data_q;
        dn_fifo_probe_q[e] <= pin_probe;
        dn_fifo_grant_q[e] <= pin_grant;
      end
    end
  end

  always_comb begin
    fifo_head = '0;
    fifo_head_probe = 1'b0;
    fifo_head_grant = 1'b0;
    for (int e = 0; e < DN_FIFO; e++) begin
      fifo_head = fifo_head | ({DN_MSG_W{dn_read_q[e]}} & dn_fifo_q[e]);
      fifo_head_probe = fifo_head_probe | (dn_read_q[e] & dn_fifo_probe_q[e]);
      fifo_head_grant = fifo_head_grant | (dn_read_q[e] & dn_fifo_grant_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_write_q <= DN_FIFO'(1);
      dn_read_q <= DN_FIFO'(1);
      dn_fifo_count_q <= '0;
      dn_fifo_any_q <= 1'b0;
    end else begin
      if (dn_push) begin
        dn_write_q <= {dn_write_q[DN_FIFO-2:0], dn_write_q[DN_FIFO-1]};
      end
      if (dn_pop) begin
        dn_read_q <= {dn_read_q[DN_FIFO-2:0], dn_read_q[DN_FIFO-1]};
      end
      dn_fifo_count_q <= dn_fifo_count_q + 2'(dn_push) - 2'(dn_pop);
      dn_fifo_any_q <= (dn_fifo_count_q + 2'(dn_push) - 2'(dn_pop)) != 2'd0;
    end
  end

  // HEAD REGISTER
  // It loads from the FIFO when that holds anything, else from the pin register, which then
  // stays only if the router did not take it this cycle.
  assign head_load = ~head_valid_q | dn_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= dn_fifo_any_q | (pin_take & (head_valid_q | ~dn_send));
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= dn_fifo_any_q ? fifo_head : dn_pin_data_q;
      head_probe_q <= dn_fifo_any_q ? fifo_head_probe : pin_probe;
      head_grant_q <= dn_fifo_any_q ? fifo_head_grant : pin_grant;
    end
  end

  // WAY OF A GRANT
  // The MSHR's way is fixed from its allocation on, so it can travel with the grant.
  logic [2:0] grant_way;

  always_comb begin
    grant_way = '0;
    for (int i = 0; i < MSHR_COUNT; i++) begin
      if (dn_head[HADN_ID +: 5] == 5'(i)) begin
        grant_way = mshr_way[i];
      end
    end
  end

  // DOWN-CLASS REQUEST
  always_comb begin
    dn_req = '0;
    dn_req[RQ_LINE +: LINE_W] = dn_head[HADN_LINE +: LINE_W];
    dn_req[RQ_ID +: 8] = dn_head[HADN_ID +: 8];
    case (dn_head[HADN_KIND +: 3])
      HA_PROBE_INV: begin
        dn_req[RQ_KIND +: 3] = RQ_PROBE_INV;
        dn_req[RQ_ID +: 8] = 8'(probe_alloc_index);
      end
      HA_PROBE_SHARED: begin
        dn_req[RQ_KIND +: 3] = RQ_PROBE_SHARED;
        dn_req[RQ_ID +: 8] = 8'(probe_alloc_index);
      end
      HA_GRANT_S: begin
        dn_req[RQ_KIND +: 3] = RQ_GRANT;
        dn_req[RQ_GSTATE +: 2] = 2'd0;
        dn_req[RQ_FILL_WAY +: 3] = grant_way;
      end
      HA_GRANT_E: begin
        dn_req[RQ_KIND +: 3] = RQ_GRANT;
        dn_req[RQ_GSTATE +: 2] = 2'd1;
        dn_req[RQ_FILL_WAY +: 3] = grant_way;
      end
      HA_GRANT_M: begin
        dn_req[RQ_KIND +: 3] = RQ_GRANT;
        dn_req[RQ_GSTATE +: 2] = 2'd2;
        dn_req[RQ_FILL_WAY +: 3] = grant_way;
      end
      default: begin
        dn_req[RQ_KIND +: 3] = RQ_WB_GRANT;
      end
    endcase
  end

  assign probe_alloc_valid = dn_send & dn_probe;
  assign probe_alloc_id = dn_head[HADN_ID +: 8];
  assign probe_alloc_line = dn_head[HADN_LINE +: LINE_W];
  assign grant_sent = dn_send & dn_grant;
  assign grant_sent_id = dn_head[HADN_ID +: 5];

  // DOWN CREDITS
  // The reset loads all DN_CREDITS credits as pending, and they return one a cycle after it.
  // A message of an unknown kind is dropped at the pin register and returns its credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending_q <= 3'(DN_CREDITS);
      credit_q <= 1'b0;
    end else begin
      credit_pending_q <= credit_pending_q + 3'(dn_send) + 3'(pin_drop) - 3'(credit_pending_q != 3'd0);
      credit_q <= (credit_pending_q != 3'd0);
    end
  end

  assign ha_dn_credit = credit_q & rst_n;

  // HA_REQ SENDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit_pin_q <= 1'b0;
      req_credits_q <= '0;
      req_turn_q <= 1'b0;
      req_valid_q <= 1'b0;
    end else begin
      req_credit_pin_q <= ha_req_credit;
      req_credits_q <= req_credits_q + 4'(req_credit_pin_q) - 4'(req_send);
      if (req_send) begin
        req_turn_q <= ~req_pick_wb;
      end
      req_valid_q <= req_send;
    end
  end

  assign req_pick_wb = wb_req_valid & (req_turn_q | ~mshr_req_valid);
  assign req_send = (req_credits_q != 4'd0) & (mshr_req_valid | wb_req_valid);
  assign mshr_req_taken = req_send & ~req_pick_wb;
  assign wb_req_taken = req_send & req_pick_wb;

  assign req_data = req_pick_wb ? wb_req_data : mshr_req_data;

  always_ff @(posedge clk) begin
    if (req_send) begin
      req_kind_q <= req_data[HAREQ_KIND +: 2];
      req_id_q <= req_data[HAREQ_ID +: REQ_ID_W];
      req_line_q <= req_data[HAREQ_LINE +: LINE_W];
    end
  end

  always_comb begin
    ha_req_data = '0;
    ha_req_data[HAREQ_KIND +: 2] = req_kind_q;
    ha_req_data[HAREQ_ID +: REQ_ID_W] = req_id_q;
    ha_req_data[HAREQ_LINE +: LINE_W] = req_line_q;
  end

  assign ha_req_valid = req_valid_q & rst_n;

  // HA_RSP SENDER
  // A PROBE_ACK header goes ahead of data beats, and a beat not taken is shown again.
  assign rsp_send = (rsp_credits_q != 4'd0) & (header_valid | beat_valid);
  assign header_taken = rsp_send & header_valid;
  assign beat_taken = rsp_send & ~header_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit_pin_q <= 1'b0;
      rsp_credits_q <= '0;
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_credit_pin_q <= ha_rsp_credit;
      rsp_credits_q <= rsp_credits_q + 4'(rsp_credit_pin_q) - 4'(rsp_send);
      rsp_valid_q <= rsp_send;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_send) begin
      rsp_data_q <= header_valid ? header_data[RSP_W-1:0] : beat_data[RSP_W-1:0];
    end
  end

  assign ha_rsp_valid = rsp_valid_q & rst_n;
  assign ha_rsp_data = 144'(rsp_data_q);

endmodule
