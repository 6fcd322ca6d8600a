// Moray-L2C slice: the L2 coherence controller of one core.
module moray_l2c
  import l2c_pkg::*;
#(
  parameter int MSHR_COUNT = 24
) (
  // CLOCKS AND RESETS
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hclk,
  input  logic                    hresetn,

  // L1 REQUEST
  input  logic                    l1_req_valid,
  output logic                    l1_req_ready,
  input  logic [79:0]             l1_req_data,

  // L1 RESPONSE
  output logic                    l1_rsp_valid,
  input  logic                    l1_rsp_ready,
  output logic [79:0]             l1_rsp_data,

  // L1 WRITEBACK
  input  logic                    l1_wb_valid,
  output logic                    l1_wb_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]            l1_wb_data,         // captured by the data arrays, not by the slice
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]              l1_wb_info,

  // HOME AGENT
  input  logic                    ha_dn_valid,
  input  logic [63:0]             ha_dn_data,
  output logic                    ha_dn_credit,
  output logic                    ha_req_valid,
  output logic [63:0]             ha_req_data,
  input  logic                    ha_req_credit,
  output logic                    ha_rsp_valid,
  output logic [143:0]            ha_rsp_data,
  input  logic                    ha_rsp_credit,

  // DATA ARRAYS
  output logic [BANKS-1:0]        da_cmd_valid,
  output logic [32*BANKS-1:0]     da_cmd_data,
  input  logic                    da_rdata_valid,
  input  logic [127:0]            da_rdata,

  // AHB-LITE
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,

  // TEST
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,            // the top's own chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // RESETS
  logic rst_sync_n;
  logic hrst_sync_n;

  // BANK PORTS
  logic [BANKS-1:0]              bank_req_valid;
  logic [BANKS-1:0][63:0]        bank_req_data;
  logic [BANKS-1:0][2:0]         bank_req_credit;
  logic [BANKS-1:0]              lkp_valid;
  logic [BANKS-1:0][LINE_W-1:0]  lkp_line;
  logic [BANKS-1:0][2:0]         lkp_need;
  logic [BANKS-1:0][39:0]        mch_data;
  logic [BANKS-1:0]              res_valid;
  logic [BANKS-1:0][127:0]       res_data;
  logic                          rsp_stall;
  logic [BANKS-1:0]              bank_cmd_valid;
  logic [BANKS-1:0][31:0]        bank_cmd_data;
  logic [BANKS-1:0][4:0]         bank_bist_fail;
  logic [BANKS-1:0][39:0]        bank_bist_fail_addr;

  // ROUTER PORTS
  logic                          up_valid;
  logic [63:0]                   up_req;
  logic                          up_ready;
  logic                          dn_valid;
  logic [63:0]                   dn_req;
  logic                          dn_ready;
  logic                          ack_valid;
  logic [63:0]                   ack_req;
  logic [BANKS-1:0]              ack_room;

  // MSHR FILE
  logic [MSHR_COUNT-1:0]             mshr_busy;
  logic [MSHR_COUNT-1:0]             mshr_match_en;
  logic [MSHR_COUNT-1:0][LINE_W-1:0] mshr_line;
  logic [MSHR_COUNT-1:0]             mshr_merge_ok;
  logic [MSHR_COUNT-1:0]             mshr_unique;
  logic [MSHR_COUNT-1:0][1:0]        mshr_mask;
  logic [MSHR_COUNT-1:0][2:0]        mshr_way;
  logic [MSHR_COUNT-1:0]             merge_hold;
  logic [1:0]                        mshr_alloc_valid;
  logic [1:0][1:0]                   mshr_alloc_bank;
  logic [1:0][4:0]                   mshr_alloc_id;
  logic                              mshr_req_valid;
  logic [63:0]                       mshr_req_data;
  logic                              mshr_req_taken;
  logic [4:0]                        fill_id;
  logic [2:0]                        fill_count;
  logic [3:0][8:0]                   fill_miss;
  logic                              retire_valid;
  logic [4:0]                        retire_id;
  logic                              grant_sent;
  logic [4:0]                        grant_sent_id;

  // VICTIM BUFFER
  logic [VB_LINES-1:0]               vb_busy;
  logic [VB_LINES-1:0]               vb_match_en;
  logic [VB_LINES-1:0][LINE_W-1:0]   vb_line;
  logic [VB_LINES-1:0]               vb_data_ok;
  logic [VB_LINES-1:0]               vb_dirty;
  logic [1:0]                        vb_alloc_valid;
  logic [1:0][1:0]                   vb_alloc_bank;
  logic [1:0][3:0]                   vb_alloc_id;
  logic [BANKS-1:0]                  vb_hit_late;
  logic [BANKS-1:0][3:0]             vb_hit_id_late;
  logic                              wb_req_valid;
  logic [63:0]                       wb_req_data;
  logic                              wb_req_taken;
  logic                              beat_valid;
  logic [143:0]                      beat_data;
  logic                              beat_taken;
  logic [1:0]                        vb_bist_fail;
  logic [1:0][7:0]                   vb_bist_fail_addr;

  // PROBE QUEUE
  logic                              probe_alloc_ready;
  logic [3:0]                        probe_alloc_index;
  logic                              probe_alloc_valid;
  logic [7:0]                        probe_alloc_id;
  logic [LINE_W-1:0]                 probe_alloc_line;
  logic                              header_valid;
  logic [143:0]                      header_data;
  logic                              header_taken;
  logic [VB_LINES-1:0]               probe_ref;
  logic                              probe_data_valid;
  logic [3:0]                        probe_data_line;
  logic [7:0]                        probe_data_id;
  logic                              probe_data_accept;
  logic [BI_ENTRIES-1:0]             bi_free;
  logic                              answer_valid;
  logic                              answer_source;
  logic [1:0]                        answer_kind;
  logic                              l1wb_valid;
  logic [1:0]                        l1wb_bank;
  logic [31:0]                       l1wb_data;

  // DATA-ARRAY COMMAND REGISTERS
  logic [BANKS-1:0]                  cmd_valid_q;
  logic [BANKS-1:0][31:0]            cmd_data_q;
  logic [BANKS-1:0][3:0]             cmd_line_q;
  logic [BANKS-1:0]                  hold_valid_q;
  logic [BANKS-1:0][31:0]            hold_data_q;
  logic [BANKS-1:0][3:0]             hold_line_q;
  logic [BANKS-1:0][3:0]             last_vb_q;
  logic [BANKS-1:0][3:0]             bank_cmd_line;
  logic [BANKS-1:0]                  destination_push;

  // BIST AND STATUS
  logic                              bist_start;
  logic                              bist_start_ack;
  logic                              bist_en;
  logic [3:0]                        bist_op;
  logic [7:0]                        bist_addr;
  logic                              bist_clear;
  logic                              bist_done;
  logic [21:0]                       bist_fail;
  logic [21:0][7:0]                  bist_fail_addr;
  logic                              parity_error_q;

  // RESET SYNCHRONIZERS
  l2c_reset_sync u_rst_sync (
    .clk     (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  l2c_reset_sync u_hrst_sync (
    .clk     (hclk),
    .rst_pin_n  (hresetn),
    .rst_sync_n (hrst_sync_n)
  );

  // TAG BANKS
  l2c_tag_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .req_valid      (bank_req_valid[0]),
    .req_data       (bank_req_data[0]),
    .req_credit     (bank_req_credit[0]),
    .lkp_valid      (lkp_valid[0]),
    .lkp_line       (lkp_line[0]),
    .lkp_need       (lkp_need[0]),
    .mch_data       (mch_data[0]),
    .res_valid      (res_valid[0]),
    .res_data       (res_data[0]),
    .rsp_stall      (rsp_stall),
    .da_cmd_valid   (bank_cmd_valid[0]),
    .da_cmd_data    (bank_cmd_data[0]),
    .bist_en        (bist_en),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_bist_fail[0]),
    .bist_fail_addr (bank_bist_fail_addr[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  l2c_tag_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .req_valid      (bank_req_valid[1]),
    .req_data       (bank_req_data[1]),
    .req_credit     (bank_req_credit[1]),
    .lkp_valid      (lkp_valid[1]),
    .lkp_line       (lkp_line[1]),
    .lkp_need       (lkp_need[1]),
    .mch_data       (mch_data[1]),
    .res_valid      (res_valid[1]),
    .res_data       (res_data[1]),
    .rsp_stall      (rsp_stall),
    .da_cmd_valid   (bank_cmd_valid[1]),
    .da_cmd_data    (bank_cmd_data[1]),
    .bist_en        (bist_en),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_bist_fail[1]),
    .bist_fail_addr (bank_bist_fail_addr[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  l2c_tag_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .req_valid      (bank_req_valid[2]),
    .req_data       (bank_req_data[2]),
    .req_credit     (bank_req_credit[2]),
    .lkp_valid      (lkp_valid[2]),
    .lkp_line       (lkp_line[2]),
    .lkp_need       (lkp_need[2]),
    .mch_data       (mch_data[2]),
    .res_valid      (res_valid[2]),
    .res_data       (res_data[2]),
    .rsp_stall      (rsp_stall),
    .da_cmd_valid   (bank_cmd_valid[2]),
    .da_cmd_data    (bank_cmd_data[2]),
    .bist_en        (bist_en),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_bist_fail[2]),
    .bist_fail_addr (bank_bist_fail_addr[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  l2c_tag_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .req_valid      (bank_req_valid[3]),
    .req_data       (bank_req_data[3]),
    .req_credit     (bank_req_credit[3]),
    .lkp_valid      (lkp_valid[3]),
    .lkp_line       (lkp_line[3]),
    .lkp_need       (lkp_need[3]),
    .mch_data       (mch_data[3]),
    .res_valid      (res_valid[3]),
    .res_data       (res_data[3]),
    .rsp_stall      (rsp_stall),
    .da_cmd_valid   (bank_cmd_valid[3]),
    .da_cmd_data    (bank_cmd_data[3]),
    .bist_en        (bist_en),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_bist_fail[3]),
    .bist_fail_addr (bank_bist_fail_addr[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // TOP SCAN CHAINS
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // L1 PORT
  l2c_l1_port u_l1_port (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .l1_req_valid  (l1_req_valid),
    .l1_req_ready  (l1_req_ready),
    .l1_req_data   (l1_req_data),
    .l1_rsp_valid  (l1_rsp_valid),
    .l1_rsp_ready  (l1_rsp_ready),
    .l1_rsp_data   (l1_rsp_data),
    .l1_wb_valid   (l1_wb_valid),
    .l1_wb_ready   (l1_wb_ready),
    .l1_wb_info    (l1_wb_info),
    .up_valid      (up_valid),
    .up_req        (up_req),
    .up_ready      (up_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .rsp_stall     (rsp_stall),
    .fill_id       (fill_id),
    .fill_count    (fill_count),
    .fill_miss     (fill_miss),
    .retire_valid  (retire_valid),
    .retire_id     (retire_id),
    .answer_valid  (answer_valid),
    .answer_source (answer_source),
    .answer_kind   (answer_kind)
  );

  // BANK ROUTER
  l2c_bank_router u_bank_router (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .up_valid   (up_valid),
    .up_req     (up_req),
    .up_ready   (up_ready),
    .dn_valid   (dn_valid),
    .dn_req     (dn_req),
    .dn_ready   (dn_ready),
    .ack_valid  (ack_valid),
    .ack_req    (ack_req),
    .ack_room   (ack_room),
    .req_credit (bank_req_credit),
    .req_valid  (bank_req_valid),
    .req_data   (bank_req_data)
  );

  // MATCH HUB
  l2c_match_hub #(
    .MSHR_COUNT (MSHR_COUNT)
  ) u_match_hub (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .lkp_valid        (lkp_valid),
    .lkp_line         (lkp_line),
    .lkp_need         (lkp_need),
    .req_credit       (bank_req_credit),
    .mch_data         (mch_data),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .mshr_busy        (mshr_busy),
    .mshr_match_en    (mshr_match_en),
    .mshr_line        (mshr_line),
    .mshr_merge_ok    (mshr_merge_ok),
    .mshr_unique      (mshr_unique),
    .mshr_mask        (mshr_mask),
    .merge_hold       (merge_hold),
    .vb_busy          (vb_busy),
    .vb_match_en      (vb_match_en),
    .vb_line          (vb_line),
    .vb_data_ok       (vb_data_ok),
    .vb_dirty         (vb_dirty),
    .bi_free          (bi_free),
    .mshr_alloc_valid (mshr_alloc_valid),
    .mshr_alloc_bank  (mshr_alloc_bank),
    .mshr_alloc_id    (mshr_alloc_id),
    .vb_alloc_valid   (vb_alloc_valid),
    .vb_alloc_bank    (vb_alloc_bank),
    .vb_alloc_id      (vb_alloc_id),
    .vb_hit_late      (vb_hit_late),
    .vb_hit_id_late   (vb_hit_id_late)
  );

  // MSHR FILE
  l2c_mshr_file #(
    .MSHR_COUNT (MSHR_COUNT)
  ) u_mshr_file (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .alloc_valid   (mshr_alloc_valid),
    .alloc_bank    (mshr_alloc_bank),
    .alloc_id      (mshr_alloc_id),
    .merge_hold    (merge_hold),
    .grant_sent    (grant_sent),
    .grant_sent_id (grant_sent_id),
    .req_valid     (mshr_req_valid),
    .req_data      (mshr_req_data),
    .req_taken     (mshr_req_taken),
    .fill_id       (fill_id),
    .fill_count    (fill_count),
    .fill_miss     (fill_miss),
    .retire_valid  (retire_valid),
    .retire_id     (retire_id),
    .mshr_busy     (mshr_busy),
    .mshr_match_en (mshr_match_en),
    .mshr_line     (mshr_line),
    .mshr_merge_ok (mshr_merge_ok),
    .mshr_unique   (mshr_unique),
    .mshr_mask     (mshr_mask),
    .mshr_way      (mshr_way)
  );

  // VICTIM BUFFER
  l2c_victim_buffer u_victim_buffer (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .alloc_valid       (vb_alloc_valid),
    .alloc_bank        (vb_alloc_bank),
    .alloc_id          (vb_alloc_id),
    .hit_valid         (vb_hit_late),
    .hit_id            (vb_hit_id_late),
    .destination_push  (destination_push),
    .destination_id    (cmd_line_q),
    .da_rdata_valid    (da_rdata_valid),
    .da_rdata          (da_rdata),
    .vb_busy           (vb_busy),
    .vb_match_en       (vb_match_en),
    .vb_line           (vb_line),
    .vb_data_ok        (vb_data_ok),
    .vb_dirty          (vb_dirty),
    .wb_req_valid      (wb_req_valid),
    .wb_req_data       (wb_req_data),
    .wb_req_taken      (wb_req_taken),
    .probe_ref         (probe_ref),
    .probe_data_valid  (probe_data_valid),
    .probe_data_line   (probe_data_line),
    .probe_data_id     (probe_data_id),
    .probe_data_accept (probe_data_accept),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_taken        (beat_taken),
    .bist_en           (bist_en),
    .bist_op           (bist_op[2:0]),
    .bist_addr         (bist_addr),
    .bist_clear        (bist_clear),
    .bist_fail         (vb_bist_fail),
    .bist_fail_addr    (vb_bist_fail_addr)
  );

  // PROBE QUEUE AND BACK-INVALIDATION TABLE
  l2c_probe_queue u_probe_queue (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .alloc_ready       (probe_alloc_ready),
    .alloc_index       (probe_alloc_index),
    .alloc_valid       (probe_alloc_valid),
    .alloc_probe_id    (probe_alloc_id),
    .alloc_line        (probe_alloc_line),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .hit_id            (vb_hit_id_late),
    .header_valid      (header_valid),
    .header_data       (header_data),
    .header_taken      (header_taken),
    .probe_ref         (probe_ref),
    .probe_data_valid  (probe_data_valid),
    .probe_data_line   (probe_data_line),
    .probe_data_id     (probe_data_id),
    .probe_data_accept (probe_data_accept),
    .bi_free           (bi_free),
    .answer_valid      (answer_valid),
    .answer_source     (answer_source),
    .answer_kind       (answer_kind),
    .l1wb_valid        (l1wb_valid),
    .l1wb_bank         (l1wb_bank),
    .l1wb_data         (l1wb_data),
    .ack_room          (ack_room),
    .ack_valid         (ack_valid),
    .ack_req           (ack_req)
  );

  // HOME PORT
  l2c_home_port #(
    .MSHR_COUNT (MSHR_COUNT)
  ) u_home_port (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .ha_dn_valid       (ha_dn_valid),
    .ha_dn_data        (ha_dn_data),
    .ha_dn_credit      (ha_dn_credit),
    .dn_valid          (dn_valid),
    .dn_req            (dn_req),
    .dn_ready          (dn_ready),
    .mshr_way          (mshr_way),
    .probe_alloc_ready (probe_alloc_ready),
    .probe_alloc_index (probe_alloc_index),
    .probe_alloc_valid (probe_alloc_valid),
    .probe_alloc_id    (probe_alloc_id),
    .probe_alloc_line  (probe_alloc_line),
    .grant_sent        (grant_sent),
    .grant_sent_id     (grant_sent_id),
    .ha_req_valid      (ha_req_valid),
    .ha_req_data       (ha_req_data),
    .ha_req_credit     (ha_req_credit),
    .mshr_req_valid    (mshr_req_valid),
    .mshr_req_data     (mshr_req_data),
    .mshr_req_taken    (mshr_req_taken),
    .wb_req_valid      (wb_req_valid),
    .wb_req_data       (wb_req_data),
    .wb_req_taken      (wb_req_taken),
    .ha_rsp_valid      (ha_rsp_valid),
    .ha_rsp_data       (ha_rsp_data),
    .ha_rsp_credit     (ha_rsp_credit),
    .header_valid      (header_valid),
    .header_data       (header_data),
    .header_taken      (header_taken),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_taken        (beat_taken)
  );

  // LINE OF A READ_TO_SLICE
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_cmd_line[b] = (res_valid[b] && res_data[b][RES_VB_USED]) ? res_data[b][RES_VB_ID +: 4] : last_vb_q[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (res_valid[b] && res_data[b][RES_VB_USED]) begin
        last_vb_q[b] <= res_data[b][RES_VB_ID +: 4];
      end
    end
  end

  // DATA-ARRAY COMMAND REGISTERS
  // A WRITE_L1WB has a fixed slot in the command register. A bank command that it displaces
  // waits one cycle in the hold register, which always drains because a bank issues at most
  // one command every two cycles.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cmd_valid_q <= '0;
      hold_valid_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (l1wb_valid && l1wb_bank == 2'(b)) begin
          cmd_valid_q[b] <= 1'b1;
          if (bank_cmd_valid[b]) begin
            hold_valid_q[b] <= 1'b1;
          end
        end else if (hold_valid_q[b]) begin
          cmd_valid_q[b] <= 1'b1;
          hold_valid_q[b] <= bank_cmd_valid[b];
        end else begin
          cmd_valid_q[b] <= bank_cmd_valid[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (l1wb_valid && l1wb_bank == 2'(b)) begin
        cmd_data_q[b] <= l1wb_data;
        cmd_line_q[b] <= '0;
        if (bank_cmd_valid[b]) begin
          hold_data_q[b] <= bank_cmd_data[b];
          hold_line_q[b] <= bank_cmd_line[b];
        end
      end else if (hold_valid_q[b]) begin
        cmd_data_q[b] <= hold_data_q[b];
        cmd_line_q[b] <= hold_line_q[b];
        hold_data_q[b] <= bank_cmd_data[b];
        hold_line_q[b] <= bank_cmd_line[b];
      end else begin
        cmd_data_q[b] <= bank_cmd_data[b];
        cmd_line_q[b] <= bank_cmd_line[b];
      end
    end
  end

  // PIN ORDER OF READ_TO_SLICE
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      destination_push[b] = cmd_valid_q[b] & (cmd_data_q[b][DACMD_OP +: 3] == DA_READ_TO_SLICE);
      da_cmd_valid[b] = cmd_valid_q[b] & rst_sync_n;
      da_cmd_data[32 * b +: 32] = cmd_data_q[b];
    end
  end

  // PARITY ERROR FLAG
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      parity_error_q <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (res_valid[b] && res_data[b][RES_PARITY]) begin
          parity_error_q <= 1'b1;
        end
      end
    end
  end

  // MEMORY BIST
  l2c_mbist_ctrl u_mbist_ctrl (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .start          (bist_start),
    .start_ack      (bist_start_ack),
    .bist_en        (bist_en),
    .bist_op        (bist_op),
    .bist_addr      (bist_addr),
    .bist_clear     (bist_clear),
    .bank_fail      (bank_bist_fail),
    .bank_fail_addr (bank_bist_fail_addr),
    .vb_fail        (vb_bist_fail),
    .vb_fail_addr   (vb_bist_fail_addr),
    .done           (bist_done),
    .fail           (bist_fail),
    .fail_addr      (bist_fail_addr)
  );

  // AHB-LITE REGISTERS
  l2c_ahb_regs #(
    .MSHR_COUNT (MSHR_COUNT)
  ) u_ahb_regs (
    .hclk           (hclk),
    .hrst_n         (hrst_sync_n),
    .clk            (clk),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .bist_start     (bist_start),
    .bist_start_ack (bist_start_ack),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .parity_error   (parity_error_q)
  );

endmodule
