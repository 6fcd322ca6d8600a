// Request router from the L1 port, the home port and the probe queue to the four banks.
module l2c_bank_router
  import l2c_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // UP CLASS
  input  logic                     up_valid,
  input  logic [63:0]              up_req,
  output logic                     up_ready,

  // DOWN CLASS
  input  logic                     dn_valid,
  input  logic [63:0]              dn_req,
  output logic                     dn_ready,

  // ACKNOWLEDGEMENT CLASS
  input  logic                     ack_valid,
  input  logic [63:0]              ack_req,
  output logic [BANKS-1:0]         ack_room,

  // BANK PORTS
  input  logic [BANKS-1:0][2:0]    req_credit,
  output logic [BANKS-1:0]         req_valid,
  output logic [BANKS-1:0][63:0]   req_data
);

  logic [BANKS-1:0][3:0]  up_credit_q;
  logic [BANKS-1:0][2:0]  dn_credit_q;
  logic [BANKS-1:0][1:0]  ack_credit_q;
  logic [BANKS-1:0]       req_valid_q;
  logic [BANKS-1:0][BANK_REQUEST_W-1:0] req_data_q;  // reserved bits are not registered
  logic [1:0]             up_bank;
  logic [1:0]             dn_bank;
  logic [1:0]             ack_bank;
  logic                   dn_send;
  logic                   up_send;
  logic [BANKS-1:0]       up_to;
  logic [BANKS-1:0]       dn_to;
  logic [BANKS-1:0]       ack_to;

  // STEERING BY LINE BITS [1:0]
  assign up_bank = up_req[RQ_LINE +: 2];
  assign dn_bank = dn_req[RQ_LINE +: 2];
  assign ack_bank = ack_req[RQ_LINE +: 2];

  // The probe queue picks an acknowledgement one cycle before it arrives here, so a bank has
  // room only with a credit left over after the acknowledgement in flight.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ack_room[b] = (ack_credit_q[b] > 2'(ack_to[b]));
    end
  end

  // Acknowledgements go first, then the down class, and neither waits behind L1 requests.
  assign dn_send = dn_valid & (dn_credit_q[dn_bank] != 3'd0) & ~(ack_valid & (ack_bank == dn_bank));
  assign dn_ready = dn_send;
  assign up_send = up_valid & (up_credit_q[up_bank] != 4'd0)
                   & ~(ack_valid & (ack_bank == up_bank))
                   & ~(dn_send & (dn_bank == up_bank));
  assign up_ready = up_send;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ack_to[b] = ack_valid & (ack_bank == 2'(b));
      dn_to[b] = dn_send & (dn_bank == 2'(b));
      up_to[b] = up_send & (up_bank == 2'(b));
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        up_credit_q[b] <= 4'(UP_ENTRIES);
        dn_credit_q[b] <= 3'(DN_ENTRIES);
        ack_credit_q[b] <= 2'(ACK_ENTRIES);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        up_credit_q[b] <= up_credit_q[b] - 4'(up_to[b]) + 4'(req_credit[b][0]);
        dn_credit_q[b] <= dn_credit_q[b] - 3'(dn_to[b]) + 3'(req_credit[b][1]);
        ack_credit_q[b] <= ack_credit_q[b] - 2'(ack_to[b]) + 2'(req_credit[b][2]);
      end
    end
  end

  // BANK REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= '0;
    end else begin
      req_valid_q <= ack_to | dn_to | up_to;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (ack_to[b]) begin
        req_data_q[b] <= ack_req[BANK_REQUEST_W-1:0];
      end else if (dn_to[b]) begin
        req_data_q[b] <= dn_req[BANK_REQUEST_W-1:0];
      end else if (up_to[b]) begin
        req_data_q[b] <= up_req[BANK_REQUEST_W-1:0];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      req_data[b] = 64'(req_data_q[b]);
    end
  end

  assign req_valid = req_valid_q;

endmodule
