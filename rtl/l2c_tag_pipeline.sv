// Issue, read and decide stages of one tag bank.
module l2c_tag_pipeline
  import l2c_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // REQUEST QUEUE (0 up, 1 down, 2 acknowledgement)
  input  logic [2:0]                        queue_valid,
  input  logic [2:0][BANK_REQUEST_W-1:0]    queue_request,
  output logic [2:0]                        queue_pop,

  // REPLAY BUFFER
  input  logic [REPLAY_SLOT_W-1:0]          replay_free_slot,
  input  logic                              replay_can_take_up,
  input  logic                              replay_can_take_down,
  input  logic                              replay_down_ready,
  input  logic [REPLAY_SLOT_W-1:0]          replay_down_slot,
  input  logic [BANK_REQUEST_W-1:0]         replay_down_request,
  input  logic                              replay_up_ready,
  input  logic [REPLAY_SLOT_W-1:0]          replay_up_slot,
  input  logic [BANK_REQUEST_W-1:0]         replay_up_request,
  input  logic                              replay_order_conflict,
  input  logic [WAYS-1:0]                   replay_held_ways,
  input  logic                              replay_lookup_holds,
  output logic                              replay_alloc,
  output logic [BANK_REQUEST_W-1:0]         replay_alloc_request,
  output logic                              replay_reissue,
  output logic [REPLAY_SLOT_W-1:0]          replay_reissue_slot,
  output logic [REPLAY_SLOT_W-1:0]          replay_lookup_slot,
  output logic [SET_W-1:0]                  replay_lookup_set,
  output logic                              replay_resolve,
  output logic [REPLAY_SLOT_W-1:0]          replay_resolve_slot,
  output logic                              replay_resolve_again,
  output logic                              replay_resolve_hold,
  output logic [2:0]                        replay_resolve_way,
  output logic                              replay_resolve_miss,

  // TOP CONTROL
  input  logic                              rsp_stall,
  input  logic                              bist_active,

  // MATCH HUB
  output logic                              lkp_valid,
  output logic [LINE_W-1:0]                 lkp_line,
  output logic [2:0]                        lkp_need,
  input  logic [39:0]                       mch_data,

  // RESULT
  output logic                              res_valid,
  output logic [127:0]                      res_data,

  // DATA-ARRAY COMMAND, DECIDE CYCLE
  output logic                              cmd_load,
  output logic                              cmd_read_to_l1,
  output logic                              cmd_read_to_slice,
  output logic                              cmd_write_fill,
  output logic [7:0]                        cmd_id,

  // SRAMS (0 to 3 tags of ways {0,1} to {6,7}, 4 state)
  output logic [4:0]                        sram_ce,
  output logic [4:0]                        sram_we,
  output logic [7:0]                        sram_addr [5],
  output logic [63:0]                       sram_wdata [5],
  input  logic [63:0]                       sram_rdata [5]
);

  localparam int CLASS_UP = 0;
  localparam int CLASS_DOWN = 1;
  localparam int CLASS_ACK = 2;
  localparam int STATE_SRAM = 4;
  localparam int SET_LSB = 2;
  localparam int TAG_LSB = 10;

  // State word layout
  localparam int WAY_BITS = 5;
  localparam int PLRU_LSB = 40;
  localparam int LOCK_LSB = 47;
  localparam int RESERVED_LSB = 55;
  localparam int STATE_PARITY = 63;
  localparam int INCL_I = 0;
  localparam int INCL_D = 1;

  function automatic logic [2:0] encode_way(logic [WAYS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      index = index | ({3{onehot[w]}} & 3'(w));
    end
    return index;
  endfunction

  // ISSUE AND STAGE CONTROL
  logic                       fresh_q;       // issue register loaded at the last edge, SRAMs read at the next
  logic                       decide_q;      // SRAM data valid, decision and state write in this cycle
  logic                       walk_active_q;
  logic                       up_turn_q;     // set when the replay buffer has the next up-class turn

  // ISSUE REGISTER
  logic [2:0]                 iss_kind_q;
  logic [TAG_W-1:0]           iss_tag_q;
  logic [SET_W-1:0]           iss_set_q;     // also the address of the reset walk
  logic [1:0]                 iss_bank_q;
  logic                       iss_src_q;
  logic [7:0]                 iss_id_q;
  logic [1:0]                 iss_gstate_q;
  logic                       iss_final_q;
  logic                       iss_with_data_q;
  logic [REPLAY_SLOT_W-1:0]   iss_slot_q;
  logic                       iss_follows_q; // issued in the slot right after the previous lookup
  logic                       iss_get_s_q;
  logic                       iss_get_m_q;
  logic                       iss_put_m_q;
  logic                       iss_probe_inv_q;
  logic                       iss_probe_shared_q;
  logic                       iss_grant_q;
  logic                       iss_wb_grant_q;
  logic                       iss_ack_q;
  logic                       lkp_valid_q;
  logic                       lkp_get_q;     // may allocate an MSHR and evict a victim
  logic                       lkp_probe_q;

  // READ-CYCLE PRECOMPUTE
  logic                       same_set_q;
  logic                       order_q;
  logic [WAYS-1:0]            held_ways_q;   // ways held by older lookups that back-invalidated
  logic                       set_held_q;
  logic                       holder_q;      // this lookup back-invalidated and still holds
  logic                       fill_parity_q;

  // PREVIOUS LOOKUP
  logic [SET_W-1:0]           last_set;      // set field of the result register
  logic                       last_changed_q;

  // RESULT REGISTER
  // The victim line shares the lookup's set and bank, so only its tag is registered
  logic                       res_valid_q;
  logic [RES_VICTIM_LINE-1:0] res_data_q;
  logic [TAG_W-1:0]           res_victim_tag_q;
  logic                       res_read_unique_q;
  logic                       res_parity_q;

  // ISSUE SELECT
  logic                       slot_open;
  logic                       class_open;
  logic                       down_queue_ok;
  logic                       up_queue_ok;
  logic                       down_any;
  logic                       pick_ack;
  logic                       pick_down_replay;
  logic                       pick_down_queue;
  logic                       pick_up_replay;
  logic                       pick_up_queue;
  logic                       issue;
  logic [BANK_REQUEST_W-1:0]  issue_request;
  logic [2:0]                 issue_kind;
  logic [REPLAY_SLOT_W-1:0]   issue_slot;

  assign slot_open = ~fresh_q & ~walk_active_q & ~bist_active;
  assign class_open = slot_open & ~queue_valid[CLASS_ACK] & ~rsp_stall;
  assign down_queue_ok = queue_valid[CLASS_DOWN] & replay_can_take_down;
  assign up_queue_ok = queue_valid[CLASS_UP] & replay_can_take_up;
  assign down_any = replay_down_ready | down_queue_ok;

  // Replayed down-class lookups are older than queued ones, so they go first.
  assign pick_ack = slot_open & queue_valid[CLASS_ACK];
  assign pick_down_replay = class_open & replay_down_ready;
  assign pick_down_queue = class_open & ~replay_down_ready & down_queue_ok;
  assign pick_up_replay = class_open & ~down_any & replay_up_ready & (up_turn_q | ~up_queue_ok);
  assign pick_up_queue = class_open & ~down_any & up_queue_ok & (~up_turn_q | ~replay_up_ready);
  assign issue = pick_ack | pick_down_replay | pick_down_queue | pick_up_replay | pick_up_queue;

  assign issue_request = ({BANK_REQUEST_W{pick_ack}} & queue_request[CLASS_ACK])
                       | ({BANK_REQUEST_W{pick_down_queue}} & queue_request[CLASS_DOWN])
                       | ({BANK_REQUEST_W{pick_up_queue}} & queue_request[CLASS_UP])
                       | ({BANK_REQUEST_W{pick_down_replay}} & replay_down_request)
                       | ({BANK_REQUEST_W{pick_up_replay}} & replay_up_request);
  assign issue_kind = issue_request[RQ_KIND +: 3];

  assign issue_slot = pick_down_replay ? replay_down_slot : (pick_up_replay ? replay_up_slot : replay_free_slot);

  assign queue_pop[CLASS_UP] = pick_up_queue;
  assign queue_pop[CLASS_DOWN] = pick_down_queue;
  assign queue_pop[CLASS_ACK] = pick_ack;

  assign replay_alloc = pick_down_queue | pick_up_queue;
  assign replay_alloc_request = issue_request;
  assign replay_reissue = pick_down_replay | pick_up_replay;
  assign replay_reissue_slot = issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_q <= 1'b0;
      decide_q <= 1'b0;
      up_turn_q <= 1'b0;
      lkp_valid_q <= 1'b0;
    end else begin
      fresh_q <= issue;
      decide_q <= fresh_q;
      lkp_valid_q <= issue & ~pick_ack;
      if (pick_up_replay) begin
        up_turn_q <= 1'b0;
      end else if (pick_up_queue) begin
        up_turn_q <= 1'b1;
      end
    end
  end

  // RESET WALK
  // After reset the issue register's set field counts through all 256 sets while
  // the state SRAM is written with zero, so the walk adds no address multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active_q <= 1'b1;
      iss_set_q <= '0;
    end else if (walk_active_q) begin
      iss_set_q <= iss_set_q + 1'b1;
      if (iss_set_q == '1) begin
        walk_active_q <= 1'b0;
      end
    end else if (issue) begin
      iss_set_q <= issue_request[RQ_LINE + SET_LSB +: SET_W];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      iss_kind_q <= issue_kind;
      iss_tag_q <= issue_request[RQ_LINE + TAG_LSB +: TAG_W];
      iss_bank_q <= issue_request[RQ_LINE +: 2];
      iss_src_q <= issue_request[RQ_SRC];
      iss_id_q <= issue_request[RQ_ID +: 8];
      iss_gstate_q <= issue_request[RQ_GSTATE +: 2];
      iss_final_q <= issue_request[RQ_FINAL];
      iss_with_data_q <= issue_request[RQ_WITH_DATA];
      iss_slot_q <= issue_slot;
      iss_follows_q <= decide_q;
      iss_get_s_q <= (issue_kind == RQ_GET_S);
      iss_get_m_q <= (issue_kind == RQ_GET_M);
      iss_put_m_q <= (issue_kind == RQ_PUT_M);
      iss_probe_inv_q <= (issue_kind == RQ_PROBE_INV);
      iss_probe_shared_q <= (issue_kind == RQ_PROBE_SHARED);
      iss_grant_q <= (issue_kind == RQ_GRANT);
      iss_wb_grant_q <= (issue_kind == RQ_WB_GRANT);
      iss_ack_q <= pick_ack;
      lkp_get_q <= (issue_kind == RQ_GET_S) | (issue_kind == RQ_GET_M);
      lkp_probe_q <= (issue_kind == RQ_PROBE_INV) | (issue_kind == RQ_PROBE_SHARED);
    end
  end

  assign lkp_valid = lkp_valid_q;
  assign lkp_line = {iss_tag_q, iss_set_q, iss_bank_q};
  assign lkp_need = {lkp_probe_q, lkp_get_q, lkp_get_q};

  // KIND GROUPS
  logic is_get;
  logic is_up;
  logic is_probe;
  logic is_down;

  assign is_get = iss_get_s_q | iss_get_m_q;
  assign is_up = is_get | iss_put_m_q;
  assign is_probe = iss_probe_inv_q | iss_probe_shared_q;
  assign is_down = is_probe | iss_grant_q | iss_wb_grant_q;

  // READ CYCLE
  // The hub sees the previous lookup's MSHR and victim-buffer update in time unless
  // this lookup was issued in the very next slot, so only then is the set compared.
  assign replay_lookup_slot = iss_slot_q;
  assign replay_lookup_set = iss_set_q;

  // A GET that back-invalidated holds its hit way, or as a miss every way of its set, until
  // it leaves the replay buffer. A younger GET to that set is replayed when it hits a held
  // way or misses. Otherwise an L1 that asks again right after its acknowledgement sets its
  // inclusion bit or moves the pseudo-LRU first, and the waiting GET back-invalidates again.
  always_ff @(posedge clk) begin
    same_set_q <= iss_follows_q & last_changed_q & (iss_set_q == last_set);
    order_q <= is_down & replay_order_conflict;
    held_ways_q <= {WAYS{is_get}} & replay_held_ways;
    set_held_q <= is_get & (|replay_held_ways);
    holder_q <= replay_lookup_holds;
    fill_parity_q <= ^iss_tag_q;
  end

  // SRAM READ FIELDS
  logic [63:0]              state_word;
  logic                     state_error;
  logic [2:0]               way_state [WAYS];
  logic [1:0]               way_incl [WAYS];
  logic [WAYS-1:0]          way_lock;
  logic [WAYS-1:0]          way_reserved;
  logic [6:0]               plru;
  logic [TAG_W:0]           way_tag [WAYS];       // tag with its parity bit on top
  logic [WAYS-1:0]          way_valid;
  logic [WAYS-1:0]          way_dirty;
  logic [WAYS-1:0]          way_shared_out; // inclusion bit of either L1 set
  logic [WAYS-1:0]          hit;
  logic [WAYS-1:0]          tag_fault;
  logic                     hit_any;
  logic                     fault_any;

  assign state_word = sram_rdata[STATE_SRAM];
  assign state_error = ^state_word;
  assign plru = state_word[PLRU_LSB +: 7];
  assign way_lock = state_word[LOCK_LSB +: WAYS];
  assign way_reserved = state_word[RESERVED_LSB +: WAYS];

  // Tag parity is kept out of the hit so the compare stays short. A valid way with
  // a bad tag instead makes the lookup rewrite the set without it and replay.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_state[w] = state_word[WAY_BITS*w +: 3];
      way_incl[w] = state_word[WAY_BITS*w + 3 +: 2];
      way_tag[w] = sram_rdata[w/2][32*(w%2) +: TAG_W + 1];
      way_valid[w] = (way_state[w] != ST_I);
      way_dirty[w] = (way_state[w] == ST_M) | (way_state[w] == ST_OWNED_L1D);
      way_shared_out[w] = |way_incl[w];
      hit[w] = way_valid[w] & (way_tag[w][TAG_W-1:0] == iss_tag_q);
      tag_fault[w] = way_valid[w] & (^way_tag[w]);
    end
  end

  assign hit_any = |hit;
  assign fault_any = |tag_fault;

  // HUB ANSWER
  logic                     mshr_hit;
  logic [4:0]               mshr_id;
  logic                     merge_ok;
  logic                     mshr_unique;
  logic [1:0]               mshr_mask;
  logic [2:0]               fill_way;
  logic                     vb_hit;
  logic [3:0]               vb_id;
  logic                     vb_data_ok;
  logic                     vb_dirty;
  logic                     alloc_mshr_ok;
  logic [4:0]               alloc_mshr_id;
  logic                     alloc_vb_ok;
  logic [3:0]               alloc_vb_id;
  logic                     bi_ok;

  assign mshr_hit = mch_data[MCH_MSHR_HIT];
  assign mshr_id = mch_data[MCH_MSHR_ID +: 5];
  assign merge_ok = mch_data[MCH_MERGE_OK];
  assign mshr_unique = mch_data[MCH_UNIQUE];
  assign mshr_mask = mch_data[MCH_MASK +: 2];

  // A grant brings its MSHR's way above the MSHR index, so the hub's answer stays off the tag
  // SRAMs' write data.
  assign fill_way = iss_id_q[RQ_FILL_WAY - RQ_ID +: 3];
  assign vb_hit = mch_data[MCH_VB_HIT];
  assign vb_id = mch_data[MCH_VB_ID +: 4];
  assign vb_data_ok = mch_data[MCH_VB_DATA_OK];
  assign vb_dirty = mch_data[MCH_VB_DIRTY];
  assign alloc_mshr_ok = mch_data[MCH_ALLOC_MSHR_OK];
  assign alloc_mshr_id = mch_data[MCH_ALLOC_MSHR_ID +: 5];
  assign alloc_vb_ok = mch_data[MCH_ALLOC_VB_OK];
  assign alloc_vb_id = mch_data[MCH_ALLOC_VB_ID +: 4];
  assign bi_ok = mch_data[MCH_BI_OK];

  // PSEUDO-LRU
  // Node 0 is the root, nodes 1 and 2 cover ways 0-3 and 4-7, nodes 3 to 6 cover way
  // pairs. A node bit of 1 points the next victim at its upper half.
  function automatic logic [6:0] plru_touch(logic [6:0] tree, logic [WAYS-1:0] touched);
    logic [6:0] result;
    result = tree;
    if (|touched) begin
      result[0] = |touched[3:0];
    end
    if (|touched[3:0]) begin
      result[1] = |touched[1:0];
    end
    if (|touched[7:4]) begin
      result[2] = |touched[5:4];
    end
    if (|touched[1:0]) begin
      result[3] = touched[0];
    end
    if (|touched[3:2]) begin
      result[4] = touched[2];
    end
    if (|touched[5:4]) begin
      result[5] = touched[4];
    end
    if (|touched[7:6]) begin
      result[6] = touched[6];
    end
    return result;
  endfunction

  logic [WAYS-1:0] plru_parity_change;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      plru_parity_change[w] = ^(plru ^ plru_touch(plru, WAYS'(1) << w));
    end
  end

  // HIT-WAY CASES
  // Each way is worked out as if it were the hit way, with the hub answer applied,
  // so only the final select waits for the tag compare.
  logic [WAYS-1:0]          hw_back_inv;
  logic [1:0]               hw_back_inv_mask [WAYS];
  logic [WAYS-1:0]          hw_upgrade;
  logic [WAYS-1:0]          hw_put_grant;
  logic [WAYS-1:0]          hw_touch;
  logic [WAYS-1:0]          hw_accept;
  logic [WAYS-1:0]          hw_write;
  logic [2:0]               hw_state [WAYS];
  logic [1:0]               hw_incl [WAYS];
  logic [WAYS-1:0]          hw_lock;
  logic [WAYS-1:0]          hw_reserved;
  logic [WAYS-1:0]          hw_parity_change;
  logic [1:0]               requester;

  assign requester = iss_src_q ? 2'b10 : 2'b01;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic owned;
      logic exclusive;
      logic need_back_inv;
      logic need_vb;
      owned = (way_state[w] == ST_OWNED_L1D);
      exclusive = owned | (way_state[w] == ST_E) | (way_state[w] == ST_M);

      hw_back_inv[w] = (iss_get_s_q & owned & ~iss_src_q)
                     | (iss_get_m_q & way_incl[w][INCL_I])
                     | (iss_probe_inv_q & way_shared_out[w])
                     | (iss_probe_shared_q & owned);
      hw_back_inv_mask[w] = iss_get_m_q ? 2'b01 : (iss_probe_inv_q ? way_incl[w] : 2'b10);
      hw_upgrade[w] = iss_get_m_q & ~way_incl[w][INCL_I] & ~exclusive;
      hw_put_grant[w] = iss_put_m_q & owned & way_incl[w][INCL_D] & iss_src_q;
      hw_touch[w] = is_get & ~hw_back_inv[w];

      need_back_inv = hw_back_inv[w] | hw_put_grant[w];
      need_vb = is_probe & ~hw_back_inv[w] & way_dirty[w];
      hw_accept[w] = (~need_back_inv | bi_ok)
                   & (~hw_upgrade[w] | alloc_mshr_ok)
                   & (~need_vb | alloc_vb_ok)
                   & (~way_lock[w] | iss_ack_q)
                   & ~held_ways_q[w];
      hw_write[w] = ~iss_wb_grant_q & (~iss_put_m_q | hw_put_grant[w]);

      hw_state[w] = way_state[w];
      hw_incl[w] = way_incl[w];
      if (iss_get_s_q & ~hw_back_inv[w]) begin
        hw_incl[w] = way_incl[w] | requester;
      end
      if (iss_get_m_q & ~hw_back_inv[w] & exclusive) begin
        hw_state[w] = ST_OWNED_L1D;
        hw_incl[w] = way_incl[w] | 2'b10;
      end
      if (iss_probe_inv_q & ~hw_back_inv[w]) begin
        hw_state[w] = ST_I;
      end
      if (iss_probe_shared_q & ~hw_back_inv[w]) begin
        hw_state[w] = ST_S;
      end
      // An acknowledgement from L1D always ends its ownership, with or without data,
      // so a probe waiting on the lock is not sent back to L1D again.
      if (iss_ack_q) begin
        hw_incl[w] = way_incl[w] & ~requester;
        if (owned & (iss_with_data_q | iss_src_q)) begin
          hw_state[w] = ST_M;
        end
      end
      hw_lock[w] = hw_back_inv[w] | hw_put_grant[w] | (way_lock[w] & ~(iss_ack_q & iss_final_q));
      hw_reserved[w] = way_reserved[w] | hw_upgrade[w];

      // Parity change of each case written out, so it does not wait for the new fields
      if (hw_back_inv[w] | hw_put_grant[w]) begin
        hw_parity_change[w] = ~way_lock[w];
      end else if (iss_get_s_q) begin
        hw_parity_change[w] = ~(|(way_incl[w] & requester)) ^ plru_parity_change[w];
      end else if (iss_get_m_q & exclusive) begin
        hw_parity_change[w] = (^(way_state[w] ^ ST_OWNED_L1D)) ^ ~way_incl[w][INCL_D] ^ plru_parity_change[w];
      end else if (iss_get_m_q) begin
        hw_parity_change[w] = ~way_reserved[w] ^ plru_parity_change[w];
      end else if (iss_probe_inv_q) begin
        hw_parity_change[w] = ^way_state[w];
      end else if (iss_probe_shared_q) begin
        hw_parity_change[w] = ^(way_state[w] ^ ST_S);
      end else if (iss_ack_q) begin
        hw_parity_change[w] = (|(way_incl[w] & requester))
                            ^ (way_lock[w] & iss_final_q)
                            ^ (owned & (iss_with_data_q | iss_src_q));
      end else begin
        hw_parity_change[w] = 1'b0;
      end
    end
  end

  // VICTIM CHOICE
  // Flat per-way terms, and the victim's properties taken from the three candidates
  // directly, because this logic starts at the state SRAM output.
  logic [WAYS-1:0]          way_eligible;
  logic [WAYS-1:0]          free_eligible;
  logic [WAYS-1:0]          first_free;
  logic [WAYS-1:0]          low_eligible;
  logic [WAYS-1:0]          plru_onehot;
  logic                     any_free;
  logic                     plru_ok;
  logic [WAYS-1:0]          victim;
  logic                     no_victim;
  logic                     victim_back_inv;
  logic                     victim_dirty;
  logic [1:0]               victim_incl;
  logic [TAG_W-1:0]         victim_tag;
  logic [1:0]               plru_incl;
  logic                     plru_dirty;
  logic [TAG_W-1:0]         plru_tag;
  logic [1:0]               low_incl;
  logic                     low_dirty;
  logic [TAG_W-1:0]         low_tag;

  assign way_eligible = ~way_lock & ~way_reserved;
  assign free_eligible = ~way_valid & way_eligible;
  assign any_free = |free_eligible;
  assign no_victim = ~|way_eligible;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [WAYS-1:0] lower;
      lower = WAYS'((1 << w) - 1);
      first_free[w] = free_eligible[w] & ~(|(free_eligible & lower));
      low_eligible[w] = way_eligible[w] & ~(|(way_eligible & lower));
      plru_onehot[w] = (plru[0] == w[2]) & (plru[1 + w/4] == w[1]) & (plru[3 + w/2] == w[0]);
    end
  end

  assign plru_ok = |(plru_onehot & way_eligible);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      victim[w] = first_free[w] | (~any_free & plru_ok & plru_onehot[w]) | (~any_free & ~plru_ok & low_eligible[w]);
    end
  end

  always_comb begin
    plru_incl = '0;
    plru_dirty = 1'b0;
    plru_tag = '0;
    low_incl = '0;
    low_dirty = 1'b0;
    low_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      plru_incl = plru_incl | ({2{plru_onehot[w]}} & way_incl[w]);
      plru_dirty = plru_dirty | (plru_onehot[w] & way_dirty[w]);
      plru_tag = plru_tag | ({TAG_W{plru_onehot[w]}} & way_tag[w][TAG_W-1:0]);
      low_incl = low_incl | ({2{low_eligible[w]}} & way_incl[w]);
      low_dirty = low_dirty | (low_eligible[w] & way_dirty[w]);
      low_tag = low_tag | ({TAG_W{low_eligible[w]}} & way_tag[w][TAG_W-1:0]);
    end
  end

  assign victim_incl = any_free ? 2'b00 : (plru_ok ? plru_incl : low_incl);
  assign victim_dirty = ~any_free & (plru_ok ? plru_dirty : low_dirty);
  assign victim_back_inv = |victim_incl;
  assign victim_tag = any_free ? '0 : (plru_ok ? plru_tag : low_tag);

  // A miss whose victim needs a back-invalidation waits while any way of the set is
  // locked. Otherwise each replay would skip the locked way and back-invalidate the next.
  // A miss that has already back-invalidated waits the same way, so it takes its victim
  // once the lock clears and never completes on another way before then.
  logic victim_wait;

  assign victim_wait = (victim_back_inv | holder_q) & (|way_lock);

  // DECISION
  // The SRAM data selects what a lookup would write and which hub resources it needs.
  // The hub answer then only decides whether it is accepted.
  logic       rules_block;
  logic       hub_block;
  logic       miss_accept;
  logic       hit_accept;
  logic       write_main;
  logic       use_scrub;
  logic       go;
  logic       base;
  logic       sel_back_inv;
  logic       sel_upgrade;
  logic       sel_put_grant;
  logic       sel_dirty;
  logic [1:0] back_inv_mask;

  assign rules_block = ~iss_ack_q & (same_set_q | order_q);
  assign hub_block = (is_up & vb_hit) | (is_get & mshr_hit);
  assign miss_accept = (~is_get | alloc_mshr_ok)
                     & (~(is_get & victim_dirty) | alloc_vb_ok)
                     & (~(is_get & victim_back_inv) | bi_ok)
                     & ~(is_get & victim_wait)
                     & ~set_held_q;
  assign hit_accept = |(hit & hw_accept);
  assign write_main = ~hub_block & ~rules_block
                    & ((|(hit & hw_write & hw_accept)) | (~hit_any & ((is_get & ~no_victim) | iss_grant_q) & miss_accept));
  assign use_scrub = fault_any & ~iss_ack_q;

  assign go = decide_q & ~state_error & ~fault_any & ~rules_block & ~(|(hit & way_lock));
  assign base = go & ~hub_block;
  assign sel_back_inv = |(hit & hw_back_inv);
  assign sel_upgrade = |(hit & hw_upgrade);
  assign sel_put_grant = |(hit & hw_put_grant);
  assign sel_dirty = |(hit & way_dirty);

  always_comb begin
    back_inv_mask = '0;
    for (int w = 0; w < WAYS; w++) begin
      back_inv_mask = back_inv_mask | ({2{hit[w]}} & hw_back_inv_mask[w]);
    end
  end

  // OUTCOMES
  logic out_ack;
  logic out_merge;
  logic out_hit;
  logic out_upgrade;
  logic out_miss_new;
  logic out_miss;
  logic out_back_inv;
  logic out_put_grant;
  logic out_put_stale;
  logic out_probe_done;
  logic out_fill;
  logic out_wb_send;
  logic out_vb_used;
  logic out_victim;
  logic [3:0] outcome;

  assign out_ack = decide_q & iss_ack_q;
  assign out_merge = go & iss_get_s_q & mshr_hit & merge_ok & ~vb_hit;
  assign out_hit = base & is_get & hit_accept & ~sel_back_inv & ~sel_upgrade;
  assign out_upgrade = base & is_get & hit_accept & sel_upgrade;
  assign out_miss_new = base & is_get & ~hit_any & miss_accept & ~no_victim & ~victim_back_inv;
  assign out_miss = out_upgrade | out_miss_new;
  assign out_back_inv = (base & (is_get | is_probe) & hit_accept & sel_back_inv)
                      | (base & is_get & ~hit_any & miss_accept & ~no_victim & victim_back_inv);
  assign out_put_grant = base & iss_put_m_q & hit_accept & sel_put_grant;
  assign out_put_stale = base & iss_put_m_q & ~sel_put_grant;
  assign out_probe_done = go & is_probe & (hit_any ? (hit_accept & ~sel_back_inv) : ~(vb_hit & ~vb_data_ok));
  assign out_fill = go & iss_grant_q;
  assign out_wb_send = go & iss_wb_grant_q;
  assign out_vb_used = (out_miss_new & victim_dirty) | (out_probe_done & hit_any & sel_dirty);
  assign out_victim = out_miss_new & victim_dirty;

  always_comb begin
    outcome = OUT_REPLAY;
    if (out_ack) outcome = OUT_ACK_DONE;
    if (out_merge) outcome = OUT_MERGE;
    if (out_hit) outcome = OUT_HIT;
    if (out_miss) outcome = OUT_MISS;
    if (out_back_inv) outcome = OUT_BACK_INV;
    if (out_put_grant) outcome = OUT_PUT_GRANT;
    if (out_put_stale) outcome = OUT_PUT_STALE;
    if (out_probe_done) outcome = OUT_PROBE_DONE;
    if (out_fill) outcome = OUT_FILL_DONE;
    if (out_wb_send) outcome = OUT_WB_SEND;
  end

  // NEW STATE WORD
  // Parity is updated from the old parity bit, because one way slice and the
  // pseudo-LRU change at most, and a full 63-bit tree would end the longest path.
  logic [WAYS-1:0]          fill_sel;
  logic [WAYS-1:0]          hit_sel;
  logic [WAYS-1:0]          victim_sel;
  logic [WAYS-1:0]          victim_touch;
  logic [WAYS-1:0]          touch;
  logic [2:0]               fill_state;
  logic                     fill_parity;     // the hub's part of a fill's parity change, added last
  logic [WAYS-1:0]          fill_parity_change;
  logic [WAYS-1:0]          victim_parity_change;
  logic [2:0]               new_state [WAYS];
  logic [1:0]               new_incl [WAYS];
  logic [WAYS-1:0]          new_lock;
  logic [WAYS-1:0]          new_reserved;
  logic [63:0]              main_word;
  logic [63:0]              scrub_word;

  assign fill_state = mshr_unique ? ST_OWNED_L1D : ((iss_gstate_q == 2'd2) ? ST_M : ((iss_gstate_q == 2'd1) ? ST_E : ST_S));
  assign fill_parity = ^{fill_state, mshr_mask};
  assign fill_sel = {WAYS{iss_grant_q}} & (WAYS'(1) << fill_way);
  assign hit_sel = {WAYS{~iss_grant_q}} & hit;
  assign victim_sel = {WAYS{is_get & ~hit_any}} & victim;
  assign victim_touch = ~way_valid | ~way_shared_out;
  assign touch = fill_sel | (hit_sel & hw_touch) | (victim_sel & victim_touch);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fill_parity_change[w] = (^{way_state[w], way_incl[w], way_reserved[w]}) ^ plru_parity_change[w];
      if (victim_touch[w]) begin
        victim_parity_change[w] = (^{way_state[w], way_incl[w]}) ^ ~way_reserved[w] ^ plru_parity_change[w];
      end else begin
        victim_parity_change[w] = ~way_lock[w];
      end
    end
  end

  // Victim select last, it settles last
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      new_state[w] = way_state[w];
      new_incl[w] = way_incl[w];
      new_lock[w] = way_lock[w];
      new_reserved[w] = way_reserved[w];
      if (hit_sel[w]) begin
        new_state[w] = hw_state[w];
        new_incl[w] = hw_incl[w];
        new_lock[w] = hw_lock[w];
        new_reserved[w] = hw_reserved[w];
      end
      if (fill_sel[w]) begin
        new_state[w] = fill_state;
        new_incl[w] = mshr_mask;
        new_reserved[w] = 1'b0;
      end
      if (victim_sel[w] & victim_touch[w]) begin
        new_state[w] = ST_I;
        new_incl[w] = 2'b00;
        new_reserved[w] = 1'b1;
      end
      if (victim_sel[w] & ~victim_touch[w]) begin
        new_lock[w] = 1'b1;
      end
    end
  end

  logic            victim_parity;
  logic [WAYS-1:0] fault_parity_change;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fault_parity_change[w] = ^{way_state[w], way_incl[w], way_lock[w]};
    end
  end

  assign victim_parity = (|(first_free & victim_parity_change))
                       | (~any_free & plru_ok & (|(plru_onehot & victim_parity_change)))
                       | (~any_free & ~plru_ok & (|(low_eligible & victim_parity_change)));

  always_comb begin
    main_word = '0;
    scrub_word = state_word;
    for (int w = 0; w < WAYS; w++) begin
      main_word[WAY_BITS*w +: 3] = new_state[w];
      main_word[WAY_BITS*w + 3 +: 2] = new_incl[w];
      if (tag_fault[w]) begin
        scrub_word[WAY_BITS*w +: WAY_BITS] = '0;
        scrub_word[LOCK_LSB + w] = 1'b0;
      end
    end
    main_word[PLRU_LSB +: 7] = plru_touch(plru, touch);
    main_word[LOCK_LSB +: WAYS] = new_lock;
    main_word[RESERVED_LSB +: WAYS] = new_reserved;
    main_word[STATE_PARITY] = state_word[STATE_PARITY]
                            ^ (|((fill_sel & fill_parity_change) | (hit_sel & hw_parity_change)))
                            ^ (is_get & ~hit_any & victim_parity)
                            ^ (iss_grant_q & fill_parity);
    scrub_word[STATE_PARITY] = state_word[STATE_PARITY] ^ (^(tag_fault & fault_parity_change));
  end

  // SRAM PORTS
  // A state word that fails parity is rewritten as zero and the lookup is replayed,
  // so it sees every way invalid. The reset walk writes the same zero word.
  logic                     state_clear;
  logic                     fill_write;
  logic [TAG_W:0]           fill_tag;

  assign state_clear = walk_active_q | state_error;
  assign fill_write = go & iss_grant_q;
  assign fill_tag = {fill_parity_q, iss_tag_q};

  always_comb begin
    for (int m = 0; m < STATE_SRAM; m++) begin
      sram_addr[m] = iss_set_q;
      sram_ce[m] = fresh_q | (decide_q & iss_grant_q);
      sram_we[m] = fill_write & (fill_way[2:1] == 2'(m));
      sram_wdata[m] = fill_way[0] ? {1'b0, fill_tag, sram_rdata[m][31:0]} : {sram_rdata[m][63:32], 1'b0, fill_tag};
    end
    sram_addr[STATE_SRAM] = iss_set_q;
    sram_ce[STATE_SRAM] = fresh_q | decide_q | walk_active_q;
    sram_we[STATE_SRAM] = walk_active_q | (decide_q & (state_error | use_scrub | write_main));
    sram_wdata[STATE_SRAM] = ({64{~state_clear & ~use_scrub}} & main_word) | ({64{~state_clear & use_scrub}} & scrub_word);
  end

  // RESULT
  logic [2:0]       result_way;
  logic [1:0]       result_mask;
  logic [1:0]       probe_result;
  logic [4:0]       result_mshr_id;
  logic [3:0]       result_vb_id;
  logic [127:0]     result;

  assign result_way = iss_grant_q ? fill_way : (hit_any ? encode_way(hit) : encode_way(victim));
  assign result_mask = out_back_inv ? (hit_any ? back_inv_mask : victim_incl)
                     : (out_hit ? requester : (out_put_grant ? 2'b10 : (out_fill ? mshr_mask : 2'b00)));
  assign probe_result = hit_any ? (sel_dirty ? PROBE_DATA_FOLLOWS : PROBE_CLEAN)
                                : ((vb_hit & vb_dirty) ? PROBE_DATA_FOLLOWS : PROBE_NOT_PRESENT);
  assign result_mshr_id = out_merge ? mshr_id : (iss_grant_q ? iss_id_q[4:0] : alloc_mshr_id);
  assign result_vb_id = iss_wb_grant_q ? iss_id_q[3:0] : (out_vb_used ? alloc_vb_id : vb_id);

  always_comb begin
    result = '0;
    result[RES_KIND +: 3] = iss_kind_q;
    result[RES_OUTCOME +: 4] = outcome;
    result[RES_LINE +: LINE_W] = {iss_tag_q, iss_set_q, iss_bank_q};
    result[RES_WAY +: 3] = result_way;
    result[RES_SRC] = iss_src_q;
    result[RES_ID +: 8] = iss_grant_q ? 8'(iss_id_q[4:0]) : iss_id_q;
    result[RES_MASK +: 2] = result_mask;
    result[RES_PROBE +: 2] = out_probe_done ? probe_result : PROBE_NOT_PRESENT;
    result[RES_UNIQUE] = (out_hit & iss_get_m_q) | (out_fill & mshr_unique);
    result[RES_MSHR_USED] = out_miss;
    result[RES_MSHR_ID +: 5] = result_mshr_id;
    result[RES_VB_USED] = out_vb_used;
    result[RES_VB_ID +: 4] = result_vb_id;
    result[RES_VICTIM] = out_victim;
    // For BACK_INV this field carries the line to invalidate, the victim's or the lookup's own
    result[RES_VICTIM_LINE +: LINE_W] = {hit_any ? iss_tag_q : victim_tag, iss_set_q, iss_bank_q};
    result[RES_READ_UNIQUE] = out_miss & iss_get_m_q;
    result[RES_PARITY] = state_error | fault_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      last_changed_q <= 1'b0;
    end else begin
      res_valid_q <= decide_q;
      if (decide_q) begin
        last_changed_q <= out_miss | out_merge | out_fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_q) begin
      res_data_q <= result[RES_VICTIM_LINE-1:0];
      res_victim_tag_q <= result[RES_VICTIM_LINE + TAG_LSB +: TAG_W];
      res_read_unique_q <= result[RES_READ_UNIQUE];
      res_parity_q <= result[RES_PARITY];
    end
  end

  assign last_set = res_data_q[RES_LINE + SET_LSB +: SET_W];

  always_comb begin
    res_data = '0;
    res_data[RES_VICTIM_LINE-1:0] = res_data_q;
    res_data[RES_VICTIM_LINE +: LINE_W] = {res_victim_tag_q, res_data_q[RES_LINE +: TAG_LSB]};
    res_data[RES_READ_UNIQUE] = res_read_unique_q;
    res_data[RES_PARITY] = res_parity_q;
  end

  assign res_valid = res_valid_q;

  // REPLAY BUFFER UPDATE
  // A lookup leaves the buffer on every outcome but REPLAY and BACK_INV. This is the
  // same decision as the outcome code, written flat because it ends in a register.
  logic leave_hit;
  logic leave_miss;
  logic leave;

  assign leave_hit = |(hit & hw_accept & ~hw_back_inv);
  assign leave_miss = (is_get & miss_accept & ~no_victim & ~victim_back_inv)
                    | iss_put_m_q
                    | (is_probe & ~(vb_hit & ~vb_data_ok));
  assign leave = ~state_error & ~fault_any & ~rules_block
               & ((~(|(hit & way_lock)) & (iss_grant_q | iss_wb_grant_q | (iss_get_s_q & mshr_hit & merge_ok & ~vb_hit)))
                | (~hub_block & (hit_any ? leave_hit : leave_miss)));

  assign replay_resolve = decide_q & ~iss_ack_q;
  assign replay_resolve_slot = iss_slot_q;
  assign replay_resolve_again = ~leave;
  assign replay_resolve_hold = out_back_inv & is_get;
  assign replay_resolve_way = result_way;
  assign replay_resolve_miss = ~hit_any;

  // DATA-ARRAY COMMAND
  assign cmd_load = decide_q;
  assign cmd_read_to_l1 = out_hit;
  assign cmd_read_to_slice = out_vb_used;
  assign cmd_write_fill = out_fill;
  assign cmd_id = out_fill ? 8'(iss_id_q[4:0]) : 8'd0;

endmodule
