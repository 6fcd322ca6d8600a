// Home-agent channels at the east pins: probes and grants down, requests and responses up.
module l2c_home_port
  import l2c_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // HA_DN PINS
  input  logic                ha_dn_valid,
  input  logic [63:0]         ha_dn_data,
  output logic                ha_dn_credit,

  // DOWN CLASS TO THE ROUTER
  output logic                dn_valid,
  output logic [63:0]         dn_req,
  input  logic                dn_ready,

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
  logic                            dn_pin_valid_q;
  logic [63:0]                     dn_pin_data_q;
  logic [DN_CREDITS-1:0][63:0]     dn_fifo_q;
  logic [1:0]                      dn_write_q;
  logic [1:0]                      dn_read_q;
  logic [2:0]                      dn_count_q;
  logic                            dn_bypass;
  logic                            dn_head_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                     dn_head;           // reserved bits [63:51] are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                      dn_kind;
  logic                            dn_probe;
  logic                            dn_grant;
  logic                            dn_known;
  logic                            dn_pop;
  logic                            dn_push;
  logic [2:0]                      credit_pending_q;
  logic                            credit_q;

  // UP CHANNELS
  logic                            req_credit_pin_q;
  logic [3:0]                      req_credits_q;
  logic                            req_turn_q;
  logic                            req_send;
  logic                            req_pick_wb;
  logic                            req_valid_q;
  logic [63:0]                     req_data_q;
  logic                            rsp_credit_pin_q;
  logic [3:0]                      rsp_credits_q;
  logic                            rsp_send;
  logic                            rsp_valid_q;
  logic [143:0]                    rsp_data_q;

  // HA_DN PIN REGISTER
  // Messages that arrive during a clk reset are dropped, because the reset is a link reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_pin_valid_q <= 1'b0;
    end else begin
      dn_pin_valid_q <= ha_dn_valid;
    end
    dn_pin_data_q <= ha_dn_data;
  end

  // ARRIVAL-ORDER FIFO
  assign dn_bypass = (dn_count_q == 3'd0);
  assign dn_head_valid = dn_bypass ? dn_pin_valid_q : 1'b1;
  assign dn_head = dn_bypass ? dn_pin_data_q : dn_fifo_q[dn_read_q];
  assign dn_push = dn_pin_valid_q & ~(dn_bypass & dn_pop);

  always_ff @(posedge clk) begin
    if (dn_push) begin
      dn_fifo_q[dn_write_q] <= dn_pin_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_write_q <= '0;
      dn_read_q <= '0;
      dn_count_q <= '0;
    end else begin
      if (dn_push) begin
        dn_write_q <= dn_write_q + 2'd1;
      end
      if (dn_pop && !dn_bypass) begin
        dn_read_q <= dn_read_q + 2'd1;
      end
      dn_count_q <= dn_count_q + 3'(dn_push) - 3'(dn_pop && !dn_bypass);
    end
  end

  // DOWN-CLASS REQUEST
  assign dn_kind = dn_head[HADN_KIND +: 3];
  assign dn_probe = (dn_kind == HA_PROBE_INV) | (dn_kind == HA_PROBE_SHARED);
  assign dn_grant = (dn_kind == HA_GRANT_S) | (dn_kind == HA_GRANT_E) | (dn_kind == HA_GRANT_M);
  assign dn_known = dn_probe | dn_grant | (dn_kind == HA_WB_GRANT);

  always_comb begin
    dn_req = '0;
    dn_req[RQ_LINE +: LINE_W] = dn_head[HADN_LINE +: LINE_W];
    dn_req[RQ_ID +: 8] = dn_head[HADN_ID +: 8];
    case (dn_kind)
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
      end
      HA_GRANT_E: begin
        dn_req[RQ_KIND +: 3] = RQ_GRANT;
        dn_req[RQ_GSTATE +: 2] = 2'd1;
      end
      HA_GRANT_M: begin
        dn_req[RQ_KIND +: 3] = RQ_GRANT;
        dn_req[RQ_GSTATE +: 2] = 2'd2;
      end
      default: begin
        dn_req[RQ_KIND +: 3] = RQ_WB_GRANT;
      end
    endcase
  end

  assign dn_valid = dn_head_valid & dn_known & (~dn_probe | probe_alloc_ready);
  assign dn_pop = (dn_valid & dn_ready) | (dn_head_valid & ~dn_known);

  assign probe_alloc_valid = dn_valid & dn_ready & dn_probe;
  assign probe_alloc_id = dn_head[HADN_ID +: 8];
  assign probe_alloc_line = dn_head[HADN_LINE +: LINE_W];
  assign grant_sent = dn_valid & dn_ready & dn_grant;
  assign grant_sent_id = dn_head[HADN_ID +: 5];

  // DOWN CREDITS
  // The reset loads all DN_CREDITS credits as pending, and they return one a cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending_q <= 3'(DN_CREDITS);
      credit_q <= 1'b0;
    end else begin
      credit_pending_q <= credit_pending_q + 3'(dn_pop) - 3'(credit_pending_q != 3'd0);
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

  always_ff @(posedge clk) begin
    if (req_send) begin
      req_data_q <= req_pick_wb ? wb_req_data : mshr_req_data;
    end
  end

  assign ha_req_valid = req_valid_q & rst_n;
  assign ha_req_data = req_data_q;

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
      rsp_data_q <= header_valid ? header_data : beat_data;
    end
  end

  assign ha_rsp_valid = rsp_valid_q & rst_n;
  assign ha_rsp_data = rsp_data_q;

endmodule
