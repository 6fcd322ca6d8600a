// Lookup match against the MSHRs and the victim buffer, with entry reservation for each bank.
module l2c_match_hub
  import l2c_pkg::*;
#(
  parameter int MSHR_COUNT = 16
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // BANK LOOKUPS
  input  logic [BANKS-1:0]                     lkp_valid,
  input  logic [BANKS-1:0][LINE_W-1:0]         lkp_line,
  input  logic [BANKS-1:0][2:0]                lkp_need,
  output logic [BANKS-1:0][39:0]               mch_data,

  // MSHR VIEW
  input  logic [MSHR_COUNT-1:0]                mshr_busy,
  input  logic [MSHR_COUNT-1:0]                mshr_match_en,
  input  logic [MSHR_COUNT-1:0][LINE_W-1:0]    mshr_line,
  input  logic [MSHR_COUNT-1:0]                mshr_merge_ok,
  input  logic [MSHR_COUNT-1:0]                mshr_unique,
  input  logic [MSHR_COUNT-1:0][1:0]           mshr_mask,
  input  logic [MSHR_COUNT-1:0][2:0]           mshr_way,
  output logic [MSHR_COUNT-1:0]                merge_hold,

  // VICTIM BUFFER VIEW
  input  logic [VB_LINES-1:0]                  vb_busy,
  input  logic [VB_LINES-1:0]                  vb_match_en,
  input  logic [VB_LINES-1:0][LINE_W-1:0]      vb_line,
  input  logic [VB_LINES-1:0]                  vb_data_ok,
  input  logic [VB_LINES-1:0]                  vb_dirty,

  // BACK-INVALIDATION TABLE VIEW
  input  logic [BI_ENTRIES-1:0]                bi_free,

  // RESERVATIONS, ALIGNED WITH THE BANK RESULTS
  output logic [1:0]                           mshr_alloc_valid,
  output logic [1:0][1:0]                      mshr_alloc_bank,
  output logic [1:0][4:0]                      mshr_alloc_id,
  output logic [1:0]                           vb_alloc_valid,
  output logic [1:0][1:0]                      vb_alloc_bank,
  output logic [1:0][3:0]                      vb_alloc_id,
  output logic [BANKS-1:0]                     vb_hit_late,
  output logic [BANKS-1:0][3:0]                vb_hit_id_late
);

  logic [BANKS-1:0][MSHR_COUNT-1:0] mshr_match;
  logic [BANKS-1:0][VB_LINES-1:0]   vb_match;
  logic [BANKS-1:0][39:0]           answer;
  logic [BANKS-1:0][MCH_BI_OK-1:0]  answer_q;          // up to bi_ok, which every bank shares
  logic                             bi_ok_q;
  logic [BANKS-1:0]                 vb_hit_late_q;
  logic [BANKS-1:0][3:0]            vb_hit_id_late_q;

  logic [MSHR_COUNT-1:0] mshr_reserved;
  logic [MSHR_COUNT-1:0] mshr_free;
  logic [4:0]            mshr_first;
  logic [4:0]            mshr_last;
  logic                  mshr_any;
  logic                  mshr_two;
  logic [VB_LINES-1:0]   vb_reserved;
  logic [VB_LINES-1:0]   vb_free;
  logic [3:0]            vb_first;
  logic [3:0]            vb_last;
  logic [4:0]            vb_free_count;
  logic [4:0]            bi_free_count;
  logic                  bi_ok;

  logic [1:0]            rotate_q;
  logic [BANKS-1:0]      mshr_grant;
  logic [BANKS-1:0]      mshr_grant_second;
  logic [BANKS-1:0]      vb_grant;
  logic [BANKS-1:0]      vb_grant_second;

  logic [1:0]            mshr_port_valid;
  logic [1:0][1:0]       mshr_port_bank;
  logic [1:0]            vb_port_valid;
  logic [1:0][1:0]       vb_port_bank;
  logic [1:0]            mshr_stage0_valid_q;
  logic [1:0][1:0]       mshr_stage0_bank_q;
  logic [1:0][4:0]       mshr_stage0_id_q;
  logic [1:0]            mshr_stage1_valid_q;
  logic [1:0][1:0]       mshr_stage1_bank_q;
  logic [1:0][4:0]       mshr_stage1_id_q;
  logic [1:0]            vb_stage0_valid_q;
  logic [1:0][1:0]       vb_stage0_bank_q;
  logic [1:0][3:0]       vb_stage0_id_q;
  logic [1:0]            vb_stage1_valid_q;
  logic [1:0][1:0]       vb_stage1_bank_q;
  logic [1:0][3:0]       vb_stage1_id_q;

  logic [MSHR_COUNT-1:0] merge_set;
  logic [MSHR_COUNT-1:0] merge_hold0_q;
  logic [MSHR_COUNT-1:0] merge_hold1_q;

  // ADDRESS COMPARE
  // A bank only looks up its own lines. The bank bits of an entry are decoded once, and the
  // compare covers the set and tag bits.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < MSHR_COUNT; i++) begin
        mshr_match[b][i] = mshr_match_en[i] & (mshr_line[i][1:0] == 2'(b))
                           & (mshr_line[i][LINE_W-1:2] == lkp_line[b][LINE_W-1:2]);
      end
      for (int v = 0; v < VB_LINES; v++) begin
        vb_match[b][v] = vb_match_en[v] & (vb_line[v][1:0] == 2'(b))
                         & (vb_line[v][LINE_W-1:2] == lkp_line[b][LINE_W-1:2]);
      end
    end
  end

  // FREE ENTRIES
  always_comb begin
    mshr_reserved = '0;
    vb_reserved = '0;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < MSHR_COUNT; i++) begin
        if (mshr_stage0_valid_q[p] && mshr_stage0_id_q[p] == 5'(i)) begin
          mshr_reserved[i] = 1'b1;
        end
        if (mshr_stage1_valid_q[p] && mshr_stage1_id_q[p] == 5'(i)) begin
          mshr_reserved[i] = 1'b1;
        end
      end
      for (int v = 0; v < VB_LINES; v++) begin
        if (vb_stage0_valid_q[p] && vb_stage0_id_q[p] == 4'(v)) begin
          vb_reserved[v] = 1'b1;
        end
        if (vb_stage1_valid_q[p] && vb_stage1_id_q[p] == 4'(v)) begin
          vb_reserved[v] = 1'b1;
        end
      end
    end
  end

  assign mshr_free = ~mshr_busy & ~mshr_reserved;
  assign vb_free = ~vb_busy & ~vb_reserved;

  // FIRST AND LAST FREE
  always_comb begin
    mshr_first = '0;
    mshr_last = '0;
    for (int i = MSHR_COUNT - 1; i >= 0; i--) begin
      if (mshr_free[i]) begin
        mshr_first = 5'(i);
      end
    end
    for (int i = 0; i < MSHR_COUNT; i++) begin
      if (mshr_free[i]) begin
        mshr_last = 5'(i);
      end
    end
    vb_first = '0;
    vb_last = '0;
    for (int v = VB_LINES - 1; v >= 0; v--) begin
      if (vb_free[v]) begin
        vb_first = 4'(v);
      end
    end
    for (int v = 0; v < VB_LINES; v++) begin
      if (vb_free[v]) begin
        vb_last = 4'(v);
      end
    end
  end

  assign mshr_any = |mshr_free;
  assign mshr_two = mshr_any & (mshr_first != mshr_last);

  always_comb begin
    vb_free_count = '0;
    for (int v = 0; v < VB_LINES; v++) begin
      vb_free_count = vb_free_count + 5'(vb_free[v]);
    end
    bi_free_count = '0;
    for (int e = 0; e < BI_ENTRIES; e++) begin
      bi_free_count = bi_free_count + 5'(bi_free[e]);
    end
  end

  // Eight free entries are needed because each bank can have two answered lookups between an
  // answer and the table write.
  assign bi_ok = bi_free_count >= 5'd8;

  // RESERVATION BY ROTATING PRIORITY
  // An eviction needs one more free line than a probe, to keep a line for probes.
  always_comb begin
    logic [1:0] mshr_taken;
    logic [1:0] vb_taken;
    logic [1:0] bank;
    logic       evict;
    mshr_taken = '0;
    vb_taken = '0;
    mshr_grant = '0;
    mshr_grant_second = '0;
    vb_grant = '0;
    vb_grant_second = '0;
    mshr_port_valid = '0;
    mshr_port_bank = '0;
    vb_port_valid = '0;
    vb_port_bank = '0;
    for (int k = 0; k < BANKS; k++) begin
      bank = rotate_q + 2'(k);
      if (lkp_valid[bank] && lkp_need[bank][0]) begin
        if (mshr_taken == 2'd0 && mshr_any) begin
          mshr_grant[bank] = 1'b1;
          mshr_port_valid[0] = 1'b1;
          mshr_port_bank[0] = bank;
          mshr_taken = 2'd1;
        end else if (mshr_taken == 2'd1 && mshr_two) begin
          mshr_grant[bank] = 1'b1;
          mshr_grant_second[bank] = 1'b1;
          mshr_port_valid[1] = 1'b1;
          mshr_port_bank[1] = bank;
          mshr_taken = 2'd2;
        end
      end
      evict = lkp_need[bank][1];
      if (lkp_valid[bank] && (lkp_need[bank][1] || lkp_need[bank][2])) begin
        if (vb_taken == 2'd0 && vb_free_count >= (evict ? 5'd2 : 5'd1)) begin
          vb_grant[bank] = 1'b1;
          vb_port_valid[0] = 1'b1;
          vb_port_bank[0] = bank;
          vb_taken = 2'd1;
        end else if (vb_taken == 2'd1 && vb_free_count >= (evict ? 5'd3 : 5'd2)) begin
          vb_grant[bank] = 1'b1;
          vb_grant_second[bank] = 1'b1;
          vb_port_valid[1] = 1'b1;
          vb_port_bank[1] = bank;
          vb_taken = 2'd2;
        end
      end
    end
  end

  // ANSWERS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      answer[b] = '0;
      answer[b][MCH_MSHR_HIT] = |mshr_match[b];
      for (int i = 0; i < MSHR_COUNT; i++) begin
        if (mshr_match[b][i]) begin
          answer[b][MCH_MSHR_ID +: 5] = answer[b][MCH_MSHR_ID +: 5] | 5'(i);
          answer[b][MCH_MERGE_OK] = answer[b][MCH_MERGE_OK] | mshr_merge_ok[i];
          answer[b][MCH_UNIQUE] = answer[b][MCH_UNIQUE] | mshr_unique[i];
          answer[b][MCH_MASK +: 2] = answer[b][MCH_MASK +: 2] | mshr_mask[i];
          answer[b][MCH_WAY +: 3] = answer[b][MCH_WAY +: 3] | mshr_way[i];
        end
      end
      answer[b][MCH_VB_HIT] = |vb_match[b];
      for (int v = 0; v < VB_LINES; v++) begin
        if (vb_match[b][v]) begin
          answer[b][MCH_VB_ID +: 4] = answer[b][MCH_VB_ID +: 4] | 4'(v);
          answer[b][MCH_VB_DATA_OK] = answer[b][MCH_VB_DATA_OK] | vb_data_ok[v];
          answer[b][MCH_VB_DIRTY] = answer[b][MCH_VB_DIRTY] | vb_dirty[v];
        end
      end
      answer[b][MCH_ALLOC_MSHR_OK] = mshr_grant[b];
      answer[b][MCH_ALLOC_MSHR_ID +: 5] = mshr_grant_second[b] ? mshr_last : mshr_first;
      answer[b][MCH_ALLOC_VB_OK] = vb_grant[b];
      answer[b][MCH_ALLOC_VB_ID +: 4] = vb_grant_second[b] ? vb_last : vb_first;
    end
  end

  always_ff @(posedge clk) begin
    bi_ok_q <= bi_ok;
    for (int b = 0; b < BANKS; b++) begin
      answer_q[b] <= answer[b][MCH_BI_OK-1:0];
      vb_hit_late_q[b] <= answer_q[b][MCH_VB_HIT];
      vb_hit_id_late_q[b] <= answer_q[b][MCH_VB_ID +: 4];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      mch_data[b] = '0;
      mch_data[b][MCH_BI_OK-1:0] = answer_q[b];
      mch_data[b][MCH_BI_OK] = bi_ok_q;
    end
  end
  assign vb_hit_late = vb_hit_late_q;
  assign vb_hit_id_late = vb_hit_id_late_q;

  // RESERVATION STAGES
  // A reservation stands from the answer edge until the result is written two edges later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_q <= '0;
      mshr_stage0_valid_q <= '0;
      mshr_stage1_valid_q <= '0;
      vb_stage0_valid_q <= '0;
      vb_stage1_valid_q <= '0;
    end else begin
      rotate_q <= rotate_q + 2'd1;
      mshr_stage0_valid_q <= mshr_port_valid;
      mshr_stage1_valid_q <= mshr_stage0_valid_q;
      vb_stage0_valid_q <= vb_port_valid;
      vb_stage1_valid_q <= vb_stage0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    mshr_stage0_bank_q <= mshr_port_bank;
    mshr_stage0_id_q[0] <= mshr_first;
    mshr_stage0_id_q[1] <= mshr_last;
    mshr_stage1_bank_q <= mshr_stage0_bank_q;
    mshr_stage1_id_q <= mshr_stage0_id_q;
    vb_stage0_bank_q <= vb_port_bank;
    vb_stage0_id_q[0] <= vb_first;
    vb_stage0_id_q[1] <= vb_last;
    vb_stage1_bank_q <= vb_stage0_bank_q;
    vb_stage1_id_q <= vb_stage0_id_q;
  end

  assign mshr_alloc_valid = mshr_stage1_valid_q;
  assign mshr_alloc_bank = mshr_stage1_bank_q;
  assign mshr_alloc_id = mshr_stage1_id_q;
  assign vb_alloc_valid = vb_stage1_valid_q;
  assign vb_alloc_bank = vb_stage1_bank_q;
  assign vb_alloc_id = vb_stage1_id_q;

  // MERGES IN FLIGHT
  always_comb begin
    merge_set = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (lkp_valid[b]) begin
        merge_set = merge_set | (mshr_match[b] & mshr_merge_ok);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_hold0_q <= '0;
      merge_hold1_q <= '0;
    end else begin
      merge_hold0_q <= merge_set;
      merge_hold1_q <= merge_hold0_q;
    end
  end

  assign merge_hold = merge_hold0_q | merge_hold1_q;

endmodule
