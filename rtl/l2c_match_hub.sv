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
  input  logic [BANKS-1:0][2:0]                req_credit,        // the banks' queue credits
  output logic [BANKS-1:0][39:0]               mch_data,

  // BANK RESULTS
  input  logic [BANKS-1:0]                     res_valid,
  input  logic [BANKS-1:0][127:0]              res_data,

  // MSHR VIEW
  input  logic [MSHR_COUNT-1:0]                mshr_busy,
  input  logic [MSHR_COUNT-1:0]                mshr_match_en,
  input  logic [MSHR_COUNT-1:0][LINE_W-1:0]    mshr_line,
  input  logic [MSHR_COUNT-1:0]                mshr_merge_ok,
  input  logic [MSHR_COUNT-1:0]                mshr_unique,
  input  logic [MSHR_COUNT-1:0][1:0]           mshr_mask,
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
  logic [4:0]            vb_idle_count;         // lines holding no data, reserved or not
  logic [2:0]            evict_reserved_count;
  logic [4:0]            evict_room;
  logic [4:0]            bi_free_count;
  logic                  bi_ok;

  logic [BANKS-1:0]      mshr_before [BANKS];   // mshr_before[i][j]: bank i is served before bank j
  logic [BANKS-1:0]      vb_before [BANKS];
  logic [BANKS-1:0]      mshr_request;
  logic [BANKS-1:0]      probe_request;
  logic [BANKS-1:0]      evict_request;
  logic [BANKS-1:0]      probe_open;            // the bank's probes may be counted now
  logic [BANKS-1:0]      evict_open;            // the bank's evictions may be counted now
  logic [BANKS-1:0]      vb_claim_counts;
  logic [BANKS-1:0]      vb_want;
  logic [BANKS-1:0][1:0] mshr_ahead;            // requesters and claims served before the bank, 2 for two or more
  logic [BANKS-1:0]      mshr_room;             // an MSHR is left for the bank after those ahead of it
  logic [BANKS-1:0]      evict_claim_ok;        // the bank's MSHR claim, if live, is its eviction claim's lookup
  logic [BANKS-1:0][1:0] vb_ahead;
  logic                  vb_one;
  logic                  vb_two;
  logic                  evict_room_two;
  logic                  evict_room_three;
  logic [BANKS-1:0]      mshr_grant_base;       // before the claim check of the last gate
  logic [BANKS-1:0]      mshr_second_base;
  logic [BANKS-1:0]      vb_second_base;
  logic [BANKS-1:0]      mshr_grant;
  logic [BANKS-1:0]      mshr_grant_second;
  logic [BANKS-1:0]      vb_grant;
  logic [BANKS-1:0]      vb_grant_second;

  // Claims, one a bank for MSHRs and one for victim lines
  logic [BANKS-1:0]              mshr_claim_q;
  logic [BANKS-1:0][LINE_W-3:0]  mshr_claim_line_q;   // set and tag, the bank is implied
  logic [BANKS-1:0][3:0]         mshr_claim_idle_q;   // cycles since the claim's lookup last issued
  logic [BANKS-1:0]              mshr_claim_live;     // its lookup issued in the last 15 cycles
  logic [BANKS-1:0]              mshr_claim_match;
  logic [BANKS-1:0]              mshr_holder;
  logic [BANKS-1:0]              mshr_allow;
  logic [BANKS-1:0]              mshr_claim_load;
  logic [BANKS-1:0]              mshr_claim_done;
  logic [BANKS-1:0]              vb_claim_q;
  logic [BANKS-1:0]              vb_claim_probe_q;
  logic [BANKS-1:0][LINE_W-3:0]  vb_claim_line_q;
  logic [BANKS-1:0][3:0]         vb_claim_idle_q;
  logic [BANKS-1:0]              vb_claim_live;
  logic [BANKS-1:0]              vb_claim_match;
  logic [BANKS-1:0]              vb_holder;
  logic [BANKS-1:0]              vb_allow;
  logic [BANKS-1:0]              vb_claim_load;
  logic [BANKS-1:0]              vb_claim_done;

  // Each lookup's requests and answers, aligned with its result two edges later
  logic [1:0][BANKS-1:0]         note_mshr_asked_q;
  logic [1:0][BANKS-1:0]         note_mshr_got_q;
  logic [1:0][BANKS-1:0]         note_mshr_holder_q;
  logic [1:0][BANKS-1:0]         note_vb_asked_q;
  logic [1:0][BANKS-1:0]         note_vb_got_q;
  logic [1:0][BANKS-1:0]         note_vb_holder_q;
  logic [1:0][BANKS-1:0]         note_replay_q;       // issued from the replay buffer
  logic [1:0][BANKS-1:0]         note_probe_q;
  logic [BANKS-1:0]              result_replayed;

  logic [1:0]            mshr_port_valid;
  logic [1:0][1:0]       mshr_port_bank;
  logic [1:0]            vb_port_valid;
  logic [1:0][1:0]       vb_port_bank;
  logic [1:0]            vb_port_evict;
  logic [1:0]            mshr_stage0_valid_q;
  logic [1:0][1:0]       mshr_stage0_bank_q;
  logic [1:0][4:0]       mshr_stage0_id_q;
  logic [1:0]            mshr_stage1_valid_q;
  logic [1:0][1:0]       mshr_stage1_bank_q;
  logic [1:0][4:0]       mshr_stage1_id_q;
  logic [1:0]            vb_stage0_valid_q;
  logic [1:0][1:0]       vb_stage0_bank_q;
  logic [1:0][3:0]       vb_stage0_id_q;
  logic [1:0]            vb_stage0_evict_q;
  logic [1:0]            vb_stage1_valid_q;
  logic [1:0][1:0]       vb_stage1_bank_q;
  logic [1:0][3:0]       vb_stage1_id_q;
  logic [1:0]            vb_stage1_evict_q;

  logic [MSHR_COUNT-1:0] merge_set;
  logic [MSHR_COUNT-1:0] merge_hold0_q;
  logic [MSHR_COUNT-1:0] merge_hold1_q;

  // Set bits, counted up to two
  function automatic logic [1:0] count_to_two(logic [BANKS-1:0] bits);
    logic one;
    logic two;
    one = 1'b0;
    two = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      two = two | (one & bits[k]);
      one = one | bits[k];
    end
    return two ? 2'd2 : {1'b0, one};
  endfunction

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
    vb_idle_count = '0;
    for (int v = 0; v < VB_LINES; v++) begin
      vb_free_count = vb_free_count + 5'(vb_free[v]);
      vb_idle_count = vb_idle_count + 5'(~vb_busy[v]);
    end
    evict_reserved_count = '0;
    for (int p = 0; p < 2; p++) begin
      evict_reserved_count = evict_reserved_count + 3'(vb_stage0_valid_q[p] & vb_stage0_evict_q[p])
                           + 3'(vb_stage1_valid_q[p] & vb_stage1_evict_q[p]);
    end
    bi_free_count = '0;
    for (int e = 0; e < BI_ENTRIES; e++) begin
      bi_free_count = bi_free_count + 5'(bi_free[e]);
    end
  end

  // Eight free entries are needed because each bank can have two answered lookups between an
  // answer and the table write.
  assign bi_ok = bi_free_count >= 5'd8;

  // SERVICE ORDER
  // Each order is a least-recently-served list. A served bank moves behind every bank that was
  // not served, so a refused bank is passed by no other bank until it is served itself. Two
  // banks served together swap places. Only the pairs above the diagonal have flops.
  for (genvar i = 0; i < BANKS; i++) begin : g_row
    for (genvar j = 0; j < BANKS; j++) begin : g_column
      if (i == j) begin : g_self
        assign mshr_before[i][j] = 1'b0;
        assign vb_before[i][j] = 1'b0;
      end else if (i > j) begin : g_mirror
        assign mshr_before[i][j] = ~mshr_before[j][i];
        assign vb_before[i][j] = ~vb_before[j][i];
      end else begin : g_pair
        logic mshr_before_q;
        logic vb_before_q;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            mshr_before_q <= 1'b1;
            vb_before_q <= 1'b1;
          end else begin
            if (mshr_grant[i] | mshr_grant[j]) begin
              mshr_before_q <= mshr_grant[j] & ~(mshr_grant[i] & mshr_before_q);
            end
            if (vb_grant[i] | vb_grant[j]) begin
              vb_before_q <= vb_grant[j] & ~(vb_grant[i] & vb_before_q);
            end
          end
        end

        assign mshr_before[i][j] = mshr_before_q;
        assign vb_before[i][j] = vb_before_q;
      end
    end
  end

  // CLAIM MATCH
  // Compared with the lookup's line in parallel with the MSHR and victim-line compares. The result
  // meets only the lookup's own request, which is known early, and not the bank's place in the
  // order, which settles last.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      mshr_claim_match[b] = (lkp_line[b][LINE_W-1:2] == mshr_claim_line_q[b]);
      vb_claim_match[b] = (lkp_line[b][LINE_W-1:2] == vb_claim_line_q[b]) & (lkp_need[b][2] == vb_claim_probe_q[b]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      mshr_claim_live[b] = mshr_claim_q[b] & (mshr_claim_idle_q[b] != 4'd15);
      vb_claim_live[b] = vb_claim_q[b] & (vb_claim_idle_q[b] != 4'd15);
    end
  end

  // MSHR RESERVATION
  // A live claim counts as a request of its bank in every cycle, and a claimed bank is served only
  // for the claim's own lookup. A claim whose lookup has not issued for 15 cycles neither counts
  // nor refuses, so a bank busy with down-class work holds no MSHR from the others, and no bank is
  // counted for a lookup that its own claim refuses.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      mshr_request[b] = lkp_valid[b] & lkp_need[b][0];
    end
    for (int b = 0; b < BANKS; b++) begin
      logic [BANKS-1:0] ahead;
      for (int j = 0; j < BANKS; j++) begin
        ahead[j] = mshr_before[j][b] & (mshr_request[j] | mshr_claim_live[j]);
      end
      mshr_ahead[b] = count_to_two(ahead);
      mshr_room[b] = ((mshr_ahead[b] == 2'd0) & mshr_any) | ((mshr_ahead[b] == 2'd1) & mshr_two);
      mshr_second_base[b] = mshr_request[b] & (mshr_ahead[b] == 2'd1) & mshr_two;
      mshr_grant_base[b] = mshr_request[b] & mshr_room[b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic own;
      mshr_holder[b] = mshr_claim_q[b] & mshr_request[b] & mshr_claim_match[b];
      mshr_allow[b] = ~mshr_claim_live[b] | mshr_claim_match[b];
      own = mshr_request[b] & mshr_allow[b];
      mshr_grant_second[b] = own & (mshr_ahead[b] == 2'd1) & mshr_two;
      mshr_grant[b] = mshr_grant_second[b] | (own & (mshr_ahead[b] == 2'd0) & mshr_any);
    end
  end

  // VICTIM LINE RESERVATION
  // Probes and evictions share one order, and a lookup gets an eviction line only with an MSHR.
  // Evictions leave one line without data that no eviction has reserved, to keep it for probes.
  // Probe reservations do not count against an eviction, because most probes release theirs two
  // edges later, and a steady stream of them would otherwise hold evictions off. An eviction
  // that cannot be served is not counted ahead of anyone, and a bank with an MSHR claim counts
  // its evictions only through a victim-line claim. A probe is not counted while its bank's claim
  // is an eviction's, nor an eviction while it is a probe's, because the claim refuses them. An
  // eviction's claim counts only while an MSHR is left for its lookup, and evictions of a bank
  // whose two claims are of different lookups not at all. A bank counted ahead of another but
  // never served would otherwise never move behind it.
  assign vb_one = vb_free_count >= 5'd1;
  assign vb_two = vb_free_count >= 5'd2;
  assign evict_room = vb_idle_count - 5'(evict_reserved_count);
  assign evict_room_two = evict_room >= 5'd2;
  assign evict_room_three = evict_room >= 5'd3;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      probe_request[b] = lkp_valid[b] & lkp_need[b][2];
      evict_request[b] = mshr_request[b] & lkp_need[b][1];
      evict_claim_ok[b] = ~mshr_claim_live[b] | (mshr_claim_line_q[b] == vb_claim_line_q[b]);
      probe_open[b] = ~vb_claim_live[b] | vb_claim_probe_q[b];
      evict_open[b] = vb_one & evict_room_two
                    & (vb_claim_live[b] ? ~vb_claim_probe_q[b] & evict_claim_ok[b] : ~mshr_claim_live[b]);
      vb_want[b] = (probe_request[b] & probe_open[b]) | (evict_request[b] & mshr_grant_base[b] & evict_open[b]);
      vb_claim_counts[b] = vb_claim_live[b]
                         & (vb_claim_probe_q[b] | (vb_one & evict_room_two & mshr_room[b] & evict_claim_ok[b]));
    end
    for (int b = 0; b < BANKS; b++) begin
      logic [BANKS-1:0] ahead;
      for (int j = 0; j < BANKS; j++) begin
        ahead[j] = vb_before[j][b] & (vb_want[j] | vb_claim_counts[j]);
      end
      vb_ahead[b] = count_to_two(ahead);
      vb_second_base[b] = vb_want[b] & (vb_ahead[b] == 2'd1) & vb_two & (probe_request[b] | evict_room_three);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic own;
      vb_holder[b] = vb_claim_q[b] & (probe_request[b] | evict_request[b]) & vb_claim_match[b];
      vb_allow[b] = (~vb_claim_live[b] | vb_claim_match[b]) & (probe_request[b] | mshr_allow[b]);
      own = vb_want[b] & vb_allow[b];
      vb_grant_second[b] = own & (vb_ahead[b] == 2'd1) & vb_two & (probe_request[b] | evict_room_three);
      vb_grant[b] = vb_grant_second[b] | (own & (vb_ahead[b] == 2'd0) & (vb_one | ~probe_request[b]));
    end
  end

  // PORTS
  always_comb begin
    mshr_port_valid = '0;
    mshr_port_bank = '0;
    vb_port_valid = '0;
    vb_port_bank = '0;
    vb_port_evict = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (mshr_grant[b] && !mshr_second_base[b]) begin
        mshr_port_valid[0] = 1'b1;
        mshr_port_bank[0] = 2'(b);
      end
      if (mshr_grant_second[b]) begin
        mshr_port_valid[1] = 1'b1;
        mshr_port_bank[1] = 2'(b);
      end
      if (vb_grant[b] && !vb_second_base[b]) begin
        vb_port_valid[0] = 1'b1;
        vb_port_bank[0] = 2'(b);
        vb_port_evict[0] = ~probe_request[b];
      end
      if (vb_grant_second[b]) begin
        vb_port_valid[1] = 1'b1;
        vb_port_bank[1] = 2'(b);
        vb_port_evict[1] = ~probe_request[b];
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
      answer[b][MCH_ALLOC_MSHR_ID +: 5] = mshr_second_base[b] ? mshr_last : mshr_first;
      answer[b][MCH_ALLOC_VB_OK] = vb_grant[b];
      answer[b][MCH_ALLOC_VB_ID +: 4] = vb_second_base[b] ? vb_last : vb_first;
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
      mshr_stage0_valid_q <= '0;
      mshr_stage1_valid_q <= '0;
      vb_stage0_valid_q <= '0;
      vb_stage1_valid_q <= '0;
    end else begin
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
    vb_stage0_evict_q <= vb_port_evict;
    vb_stage0_id_q[0] <= vb_first;
    vb_stage0_id_q[1] <= vb_last;
    vb_stage1_bank_q <= vb_stage0_bank_q;
    vb_stage1_evict_q <= vb_stage0_evict_q;
    vb_stage1_id_q <= vb_stage0_id_q;
  end

  // CLAIMS
  // A lookup that asked for an entry, was refused and was replayed from the replay buffer leaves
  // a claim with its line, unless its bank holds one. A new request makes none, because it is
  // younger than every replay of its bank. The bank returns its queue credit in the cycle in which
  // a request from the queue drives lkp_. A claim ends when its lookup is granted (an MSHR counts
  // only with the victim line that it also asked for) or leaves, and it passes to another refused
  // replay once its lookup has not issued for 15 cycles. A probe's replay takes a victim-line
  // claim from an eviction at once, so down-class work never waits for one. An eviction that holds
  // its bank's MSHR claim takes an eviction's victim-line claim at once too, because two lookups of
  // one bank that each held one of the two claims would wait for each other.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic mshr_refused;
      logic vb_refused;
      logic vb_short;
      result_replayed[b] = (res_data[b][RES_OUTCOME +: 4] == OUT_REPLAY) | (res_data[b][RES_OUTCOME +: 4] == OUT_BACK_INV);
      mshr_refused = res_valid[b] & note_mshr_asked_q[1][b] & ~note_mshr_got_q[1][b] & result_replayed[b] & note_replay_q[1][b];
      vb_refused = res_valid[b] & note_vb_asked_q[1][b] & ~note_vb_got_q[1][b] & result_replayed[b] & note_replay_q[1][b];
      vb_short = note_vb_asked_q[1][b] & ~note_vb_got_q[1][b];
      mshr_claim_load[b] = mshr_refused & (~mshr_claim_q[b] | note_mshr_holder_q[1][b] | ~mshr_claim_live[b]);
      mshr_claim_done[b] = res_valid[b] & note_mshr_holder_q[1][b]
                         & ((note_mshr_got_q[1][b] & ~(vb_short & result_replayed[b])) | ~result_replayed[b]);
      vb_claim_load[b] = vb_refused & (~vb_claim_q[b] | note_vb_holder_q[1][b] | ~vb_claim_live[b]
                                       | (note_probe_q[1][b] & ~vb_claim_probe_q[b])
                                       | (note_mshr_holder_q[1][b] & ~vb_claim_probe_q[b]));
      vb_claim_done[b] = res_valid[b] & note_vb_holder_q[1][b] & (note_vb_got_q[1][b] | ~result_replayed[b]);
    end
  end

  // A claim that moves clears the holder notes taken against the old one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_mshr_asked_q <= '0;
      note_mshr_got_q <= '0;
      note_mshr_holder_q <= '0;
      note_vb_asked_q <= '0;
      note_vb_got_q <= '0;
      note_vb_holder_q <= '0;
      note_replay_q <= '0;
      note_probe_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        note_mshr_asked_q[0][b] <= mshr_request[b];
        note_mshr_got_q[0][b] <= mshr_grant[b];
        note_mshr_holder_q[0][b] <= mshr_holder[b] & ~mshr_claim_load[b];
        note_vb_asked_q[0][b] <= probe_request[b] | (evict_request[b] & mshr_grant[b]);
        note_vb_got_q[0][b] <= vb_grant[b];
        note_vb_holder_q[0][b] <= vb_holder[b] & ~vb_claim_load[b];
        note_replay_q[0][b] <= lkp_need[b][0] ? ~req_credit[b][0] : ~req_credit[b][1];
        note_probe_q[0][b] <= lkp_need[b][2];
      end
      note_mshr_asked_q[1] <= note_mshr_asked_q[0];
      note_mshr_got_q[1] <= note_mshr_got_q[0];
      note_mshr_holder_q[1] <= note_mshr_holder_q[0] & ~mshr_claim_load;
      note_vb_asked_q[1] <= note_vb_asked_q[0];
      note_vb_got_q[1] <= note_vb_got_q[0];
      note_vb_holder_q[1] <= note_vb_holder_q[0] & ~vb_claim_load;
      note_replay_q[1] <= note_replay_q[0];
      note_probe_q[1] <= note_probe_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mshr_claim_q <= '0;
      mshr_claim_idle_q <= '0;
      vb_claim_q <= '0;
      vb_claim_idle_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (mshr_claim_load[b]) begin
          mshr_claim_q[b] <= 1'b1;
        end else if (mshr_claim_done[b]) begin
          mshr_claim_q[b] <= 1'b0;
        end
        if (mshr_claim_load[b] || mshr_holder[b]) begin
          mshr_claim_idle_q[b] <= '0;
        end else if (mshr_claim_idle_q[b] != 4'd15) begin
          mshr_claim_idle_q[b] <= mshr_claim_idle_q[b] + 1'b1;
        end
        if (vb_claim_load[b]) begin
          vb_claim_q[b] <= 1'b1;
        end else if (vb_claim_done[b]) begin
          vb_claim_q[b] <= 1'b0;
        end
        if (vb_claim_load[b] || vb_holder[b]) begin
          vb_claim_idle_q[b] <= '0;
        end else if (vb_claim_idle_q[b] != 4'd15) begin
          vb_claim_idle_q[b] <= vb_claim_idle_q[b] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (mshr_claim_load[b]) begin
        mshr_claim_line_q[b] <= res_data[b][RES_LINE + 2 +: LINE_W - 2];
      end
      if (vb_claim_load[b]) begin
        vb_claim_line_q[b] <= res_data[b][RES_LINE + 2 +: LINE_W - 2];
        vb_claim_probe_q[b] <= note_probe_q[1][b];
      end
    end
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
