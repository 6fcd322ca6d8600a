// AHB-Lite register slave on hclk with the BIST and error-status crossings.
module l2c_ahb_regs
  import l2c_pkg::*;
#(
  parameter int MSHR_COUNT = 16
) (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        clk,

  // AHB-LITE
  input  logic        ahb_hsel,
  // Only word transfers exist, so the size and the low address bits are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // CLK SIDE
  output logic        bist_start,                 // synchronized start level
  input  logic        bist_start_ack,
  input  logic        bist_done,
  input  logic [21:0] bist_fail,
  input  logic [21:0][7:0] bist_fail_addr,
  input  logic        parity_error
);

  localparam logic [31:0] ID_VALUE = 32'h4C32_4301;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_BIST_CTRL = 10'h001;
  localparam logic [9:0] WORD_BIST_STATUS = 10'h002;
  localparam logic [9:0] WORD_BIST_FAIL = 10'h003;
  localparam logic [9:0] WORD_BIST_ADDR = 10'h004;
  localparam logic [9:0] WORD_ERROR_STATUS = 10'h020;
  localparam logic [9:0] WORD_SLICE_INFO = 10'h021;

  localparam logic [1:0] VIEW_WAIT_ACK = 2'd0;
  localparam logic [1:0] VIEW_WAIT_LOW = 2'd1;
  localparam logic [1:0] VIEW_WAIT_HIGH = 2'd2;
  localparam logic [1:0] VIEW_SEEN = 2'd3;

  logic        start_q;
  logic        start_request_q;  // the level that crosses to clk
  logic        start_owed_q;     // a rising write not yet sent
  logic        data_phase_write_q;
  logic [9:0]  data_phase_word_q;
  logic [21:0] read_data_q;
  logic        id_read_q;      // bits [31:22] are set only in the ID value
  logic [1:0]  view_state_q;
  logic        done_sync;
  logic        start_ack_sync;
  logic        error_sync;
  logic        address_phase;
  logic        start_write;
  logic        start_rise;
  logic        start_settled;
  logic        ctrl_write;
  logic        done_view;
  logic [9:0]  word;
  logic [31:0] read_value;
  logic [4:0]  addr_index;

  // CROSSINGS
  l2c_sync2 u_start_sync (
    .clk (clk),
    .async_in (start_request_q),
    .sync_out (bist_start)
  );

  l2c_sync2 u_ack_sync (
    .clk (hclk),
    .async_in (bist_start_ack),
    .sync_out (start_ack_sync)
  );

  l2c_sync2 u_done_sync (
    .clk (hclk),
    .async_in (bist_done),
    .sync_out (done_sync)
  );

  l2c_sync2 u_error_sync (
    .clk (hclk),
    .async_in (parity_error),
    .sync_out (error_sync)
  );

  // ADDRESS AND DATA PHASES
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[11:2];
  assign ctrl_write = data_phase_write_q & (data_phase_word_q == WORD_BIST_CTRL);
  assign start_write = ctrl_write & ahb_hwdata[0];
  assign start_rise = start_write & ~start_q;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      data_phase_write_q <= 1'b0;
    end else begin
      data_phase_write_q <= address_phase & ahb_hwrite;
    end
    data_phase_word_q <= word;
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      start_q <= 1'b0;
    end else if (ctrl_write) begin
      start_q <= ahb_hwdata[0];
    end
  end

  // START HANDSHAKE
  // The level sent to clk changes only once clk has taken the one before, so an acknowledgement
  // equal to a new level shows that clk has seen its edge. A rising write that finds the level
  // unacknowledged is owed and sent after it, so no write of 1 after a 0 is lost.
  assign start_settled = (start_request_q == start_ack_sync);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      start_request_q <= 1'b0;
      start_owed_q <= 1'b0;
    end else if (start_settled && !start_request_q) begin
      start_request_q <= start_owed_q | start_rise;
      start_owed_q <= 1'b0;
    end else begin
      if (start_settled && (!start_q || start_owed_q)) begin
        start_request_q <= 1'b0;
      end
      start_owed_q <= start_owed_q | start_rise;
    end
  end

  // DONE VIEW
  // A start write makes the view wait for clk to take the write's edge, because a run that ends
  // before then is an older one even if it ends after the write. Done must then be seen low and
  // then high. The flag is first judged one hclk cycle after the acknowledgement, and each crossing
  // to hclk is bounded by one hclk period, so the judged flag is never older than the edge.
  // The reset state is the waiting one, which only a start write can end, because a run that began
  // before an hclk reset may still be going in clk.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      view_state_q <= VIEW_WAIT_ACK;
    end else if (start_write) begin
      view_state_q <= VIEW_WAIT_ACK;
    end else if (view_state_q == VIEW_WAIT_ACK && start_request_q && start_ack_sync && !start_owed_q) begin
      view_state_q <= VIEW_WAIT_LOW;
    end else if (view_state_q == VIEW_WAIT_LOW && !done_sync) begin
      view_state_q <= VIEW_WAIT_HIGH;
    end else if (view_state_q == VIEW_WAIT_HIGH && done_sync) begin
      view_state_q <= VIEW_SEEN;
    end
  end

  assign done_view = (view_state_q == VIEW_SEEN) & done_sync & ~start_write;

  // READ MULTIPLEXER
  assign addr_index = 5'(word - WORD_BIST_ADDR);

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_BIST_CTRL: begin
        read_value[0] = ctrl_write ? ahb_hwdata[0] : start_q;
      end
      WORD_BIST_STATUS: begin
        read_value[0] = done_view;
        read_value[1] = done_view & (|bist_fail);
      end
      WORD_BIST_FAIL: begin
        read_value[21:0] = done_view ? bist_fail : '0;
      end
      WORD_ERROR_STATUS: begin
        read_value[0] = error_sync;
      end
      WORD_SLICE_INFO: begin
        read_value[4:0] = 5'(MSHR_COUNT);
      end
      default: begin
        if (word >= WORD_BIST_ADDR && word < WORD_BIST_ADDR + 10'd22) begin
          read_value[7:0] = done_view ? bist_fail_addr[addr_index] : '0;
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (address_phase && !ahb_hwrite) begin
      read_data_q <= read_value[21:0];
      id_read_q <= (word == WORD_ID);
    end
  end

  // OUTPUTS
  assign ahb_hrdata = {ID_VALUE[31:22] & {10{id_read_q}}, read_data_q};
  assign ahb_hreadyout = hrst_n;
  assign ahb_hresp = 1'b0;

endmodule
