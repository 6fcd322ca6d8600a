// One tag bank of the slice, hardened as a partition and placed four times.
module l2c_tag_bank
  import l2c_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // ROUTER
  input  logic                        req_valid,
  input  logic [63:0]                 req_data,
  output logic [2:0]                  req_credit,

  // MATCH HUB
  output logic                        lkp_valid,
  output logic [LINE_W-1:0]           lkp_line,
  output logic [2:0]                  lkp_need,
  input  logic [39:0]                 mch_data,

  // RESULTS
  output logic                        res_valid,
  output logic [127:0]                res_data,
  input  logic                        rsp_stall,

  // DATA ARRAYS
  output logic                        da_cmd_valid,
  output logic [31:0]                 da_cmd_data,

  // MEMORY BIST
  input  logic                        bist_en,
  input  logic [3:0]                  bist_op,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_clear,
  output logic [4:0]                  bist_fail,
  output logic [39:0]                 bist_fail_addr,

  // SCAN
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  localparam int MACROS = 5;
  localparam int RES_SET = RES_LINE + 2;  // set bits of the result's line address

  // QUEUE AND REPLAY BUFFER
  logic [2:0]                         queue_valid;
  logic [2:0][BANK_REQUEST_W-1:0]     queue_request;
  logic [2:0]                         queue_pop;
  logic [REPLAY_SLOT_W-1:0]           replay_free_slot;
  logic                               replay_can_take_up;
  logic                               replay_can_take_down;
  logic                               replay_down_ready;
  logic [REPLAY_SLOT_W-1:0]           replay_down_slot;
  logic [BANK_REQUEST_W-1:0]          replay_down_request;
  logic                               replay_up_ready;
  logic [REPLAY_SLOT_W-1:0]           replay_up_slot;
  logic [BANK_REQUEST_W-1:0]          replay_up_request;
  logic                               replay_order_conflict;
  logic [WAYS-1:0]                    replay_held_ways;
  logic                               replay_lookup_holds;
  logic                               replay_alloc;
  logic [BANK_REQUEST_W-1:0]          replay_alloc_request;
  logic                               replay_reissue;
  logic [REPLAY_SLOT_W-1:0]           replay_reissue_slot;
  logic [REPLAY_SLOT_W-1:0]           replay_lookup_slot;
  logic [SET_W-1:0]                   replay_lookup_set;
  logic                               replay_resolve;
  logic [REPLAY_SLOT_W-1:0]           replay_resolve_slot;
  logic                               replay_resolve_again;
  logic                               replay_resolve_hold;
  logic [2:0]                         replay_resolve_way;
  logic                               replay_resolve_miss;

  // DATA-ARRAY COMMAND
  logic                               cmd_load;
  logic                               cmd_read_to_l1;
  logic                               cmd_read_to_slice;
  logic                               cmd_write_fill;
  logic [7:0]                         cmd_id;

  // SRAMS
  logic                               bist_active;
  logic [MACROS-1:0]                  func_ce;
  logic [MACROS-1:0]                  func_we;
  logic [7:0]                         func_addr [MACROS];
  logic [63:0]                        func_wdata [MACROS];
  logic [MACROS-1:0]                  sram_ce;
  logic [MACROS-1:0]                  sram_we;
  logic [7:0]                         sram_addr [MACROS];
  logic [63:0]                        sram_wdata [MACROS];
  logic [63:0]                        sram_rdata [MACROS];
  logic [MACROS-1:0][7:0]             fail_addr;

  l2c_bank_request_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_credit   (req_credit),
    .head_valid   (queue_valid),
    .head_request (queue_request),
    .pop          (queue_pop)
  );

  l2c_bank_replay_buffer u_replay (
    .clk            (clk),
    .rst_n          (rst_n),
    .alloc          (replay_alloc),
    .alloc_request  (replay_alloc_request),
    .free_slot      (replay_free_slot),
    .can_take_up    (replay_can_take_up),
    .can_take_down  (replay_can_take_down),
    .down_ready     (replay_down_ready),
    .down_slot      (replay_down_slot),
    .down_request   (replay_down_request),
    .up_ready       (replay_up_ready),
    .up_slot        (replay_up_slot),
    .up_request     (replay_up_request),
    .reissue        (replay_reissue),
    .reissue_slot   (replay_reissue_slot),
    .lookup_slot    (replay_lookup_slot),
    .lookup_set     (replay_lookup_set),
    .order_conflict (replay_order_conflict),
    .held_ways      (replay_held_ways),
    .lookup_holds   (replay_lookup_holds),
    .resolve        (replay_resolve),
    .resolve_slot   (replay_resolve_slot),
    .resolve_again  (replay_resolve_again),
    .resolve_hold   (replay_resolve_hold),
    .resolve_way    (replay_resolve_way),
    .resolve_miss   (replay_resolve_miss)
  );

  l2c_tag_pipeline u_pipeline (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .queue_valid           (queue_valid),
    .queue_request         (queue_request),
    .queue_pop             (queue_pop),
    .replay_free_slot      (replay_free_slot),
    .replay_can_take_up    (replay_can_take_up),
    .replay_can_take_down  (replay_can_take_down),
    .replay_down_ready     (replay_down_ready),
    .replay_down_slot      (replay_down_slot),
    .replay_down_request   (replay_down_request),
    .replay_up_ready       (replay_up_ready),
    .replay_up_slot        (replay_up_slot),
    .replay_up_request     (replay_up_request),
    .replay_order_conflict (replay_order_conflict),
    .replay_held_ways      (replay_held_ways),
    .replay_lookup_holds   (replay_lookup_holds),
    .replay_alloc          (replay_alloc),
    .replay_alloc_request  (replay_alloc_request),
    .replay_reissue        (replay_reissue),
    .replay_reissue_slot   (replay_reissue_slot),
    .replay_lookup_slot    (replay_lookup_slot),
    .replay_lookup_set     (replay_lookup_set),
    .replay_resolve        (replay_resolve),
    .replay_resolve_slot   (replay_resolve_slot),
    .replay_resolve_again  (replay_resolve_again),
    .replay_resolve_hold   (replay_resolve_hold),
    .replay_resolve_way    (replay_resolve_way),
    .replay_resolve_miss   (replay_resolve_miss),
    .rsp_stall             (rsp_stall),
    .bist_active           (bist_active),
    .lkp_valid             (lkp_valid),
    .lkp_line              (lkp_line),
    .lkp_need              (lkp_need),
    .mch_data              (mch_data),
    .res_valid             (res_valid),
    .res_data              (res_data),
    .cmd_load              (cmd_load),
    .cmd_read_to_l1        (cmd_read_to_l1),
    .cmd_read_to_slice     (cmd_read_to_slice),
    .cmd_write_fill        (cmd_write_fill),
    .cmd_id                (cmd_id),
    .sram_ce               (func_ce),
    .sram_we               (func_we),
    .sram_addr             (func_addr),
    .sram_wdata            (func_wdata),
    .sram_rdata            (sram_rdata)
  );

  l2c_da_command u_da_command (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (cmd_load),
    .read_to_l1    (cmd_read_to_l1),
    .read_to_slice (cmd_read_to_slice),
    .write_fill    (cmd_write_fill),
    .id            (cmd_id),
    .set           (res_data[RES_SET +: SET_W]),
    .way           (res_data[RES_WAY +: 3]),
    .mask          (res_data[RES_MASK +: 2]),
    .da_cmd_valid  (da_cmd_valid),
    .da_cmd_data   (da_cmd_data)
  );

  l2c_mbist_collar #(
    .MACROS (MACROS)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .bist_fail_addr (fail_addr),
    .bist_active    (bist_active),
    .func_ce        (func_ce),
    .func_we        (func_we),
    .func_addr      (func_addr),
    .func_wdata     (func_wdata),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .sram_rdata     (sram_rdata)
  );

  assign bist_fail_addr = fail_addr;

  // SRAMS (0 to 3 tags, 4 state)
  for (genvar m = 0; m < MACROS; m++) begin : g_sram
    l2c_sram_sp256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce[m]),
      .we    (sram_we[m]),
      .addr  (sram_addr[m]),
      .wdata (sram_wdata[m]),
      .rdata (sram_rdata[m])
    );
  end

  // SCAN
  // Chains are stitched after placement, so the RTL only ties the outputs.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = scan_en | (|scan_in);

endmodule
