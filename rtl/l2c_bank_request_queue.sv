// Request queue of one tag bank, one FIFO for each credit class.
module l2c_bank_request_queue
  import l2c_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // ROUTER SIDE
  input  logic                            req_valid,
  input  logic [63:0]                     req_data,
  output logic [2:0]                      req_credit,

  // HEADS, INDEXED BY CLASS (0 up, 1 down, 2 acknowledgement)
  output logic [2:0]                      head_valid,
  output logic [2:0][BANK_REQUEST_W-1:0]  head_request,
  input  logic [2:0]                      pop
);

  localparam int CLASS_UP = 0;
  localparam int CLASS_DOWN = 1;
  localparam int CLASS_ACK = 2;

  // Fields kept for each class, so unused request bits cost no flops. Up-class kinds
  // are below 4 and the acknowledgement class has a single kind.
  function automatic logic [BANK_REQUEST_W-1:0] class_fields(int class_index);
    logic [BANK_REQUEST_W-1:0] fields;
    fields = '0;
    fields[RQ_KIND +: 3] = (class_index == CLASS_UP) ? 3'b011 : ((class_index == CLASS_DOWN) ? 3'b111 : 3'b000);
    fields[RQ_LINE +: LINE_W] = '1;
    fields[RQ_ID +: 8] = '1;
    fields[RQ_SRC] = (class_index != CLASS_DOWN);
    fields[RQ_GSTATE +: 2] = {2{class_index == CLASS_DOWN}};
    fields[RQ_FINAL] = (class_index == CLASS_ACK);
    fields[RQ_WITH_DATA] = (class_index == CLASS_ACK);
    return fields;
  endfunction

  // Kept fields are stored side by side, lowest request bit first
  function automatic logic [BANK_REQUEST_W-1:0] gather(logic [BANK_REQUEST_W-1:0] request, logic [BANK_REQUEST_W-1:0] fields);
    logic [BANK_REQUEST_W-1:0] stored;
    int position;
    stored = '0;
    position = 0;
    for (int b = 0; b < BANK_REQUEST_W; b++) begin
      if (fields[b]) begin
        stored[position] = request[b];
        position++;
      end
    end
    return stored;
  endfunction

  function automatic logic [BANK_REQUEST_W-1:0] scatter(logic [BANK_REQUEST_W-1:0] stored, logic [BANK_REQUEST_W-1:0] fields);
    logic [BANK_REQUEST_W-1:0] request;
    int position;
    request = '0;
    position = 0;
    for (int b = 0; b < BANK_REQUEST_W; b++) begin
      if (fields[b]) begin
        request[b] = stored[position];
        position++;
      end
    end
    return request;
  endfunction

  logic [2:0] request_class;
  logic [2:0] credit_q;
  logic       unused_reserved;

  assign unused_reserved = |req_data[63:BANK_REQUEST_W];

  // CLASS DECODE
  always_comb begin
    request_class = '0;
    case (req_data[RQ_KIND +: 3])
      RQ_GET_S, RQ_GET_M, RQ_PUT_M: request_class[CLASS_UP] = 1'b1;
      RQ_ACK: request_class[CLASS_ACK] = 1'b1;
      default: request_class[CLASS_DOWN] = 1'b1;
    endcase
  end

  // CLASS FIFOS
  for (genvar c = 0; c < 3; c++) begin : g_class
    localparam int ENTRIES = (c == CLASS_UP) ? UP_ENTRIES : ((c == CLASS_DOWN) ? DN_ENTRIES : ACK_ENTRIES);
    localparam int PTR_W = $clog2(ENTRIES);
    localparam logic [BANK_REQUEST_W-1:0] FIELDS = class_fields(c);
    localparam int WIDTH = $countones(FIELDS);
    localparam logic [BANK_REQUEST_W-1:0] FIXED_KIND = (c == CLASS_ACK) ? BANK_REQUEST_W'(RQ_ACK) << RQ_KIND : '0;

    logic [WIDTH-1:0]          entry_q [ENTRIES];
    logic [PTR_W-1:0]          head_q;
    logic [PTR_W-1:0]          tail_q;
    logic [PTR_W:0]            count_q;
    logic                      push;

    // A request beyond the class credits is dropped rather than overwriting an entry
    assign push = req_valid & request_class[c] & (count_q != (PTR_W+1)'(ENTRIES));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q <= '0;
        tail_q <= '0;
        count_q <= '0;
      end else begin
        if (push) begin
          tail_q <= (tail_q == PTR_W'(ENTRIES - 1)) ? '0 : tail_q + 1'b1;
        end
        if (pop[c]) begin
          head_q <= (head_q == PTR_W'(ENTRIES - 1)) ? '0 : head_q + 1'b1;
        end
        count_q <= count_q + {{PTR_W{1'b0}}, push} - {{PTR_W{1'b0}}, pop[c]};
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry_q[tail_q] <= WIDTH'(gather(req_data[BANK_REQUEST_W-1:0], FIELDS));
      end
    end

    assign head_valid[c] = (count_q != '0);
    assign head_request[c] = scatter(BANK_REQUEST_W'(entry_q[head_q]), FIELDS) | FIXED_KIND;
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= pop;
    end
  end

  assign req_credit = credit_q;

endmodule
