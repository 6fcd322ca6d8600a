// Replay buffer of one tag bank, holding every lookup from its issue until it is accepted.
module l2c_bank_replay_buffer
  import l2c_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // ALLOCATION AT ISSUE FROM THE QUEUE
  input  logic                       alloc,
  input  logic [BANK_REQUEST_W-1:0]  alloc_request,
  output logic [REPLAY_SLOT_W-1:0]   free_slot,
  output logic                       can_take_up,
  output logic                       can_take_down,

  // REISSUE, OLDEST FIRST IN EACH CLASS
  output logic                       down_ready,
  output logic [REPLAY_SLOT_W-1:0]   down_slot,
  output logic [BANK_REQUEST_W-1:0]  down_request,
  output logic                       up_ready,
  output logic [REPLAY_SLOT_W-1:0]   up_slot,
  output logic [BANK_REQUEST_W-1:0]  up_request,
  input  logic                       reissue,
  input  logic [REPLAY_SLOT_W-1:0]   reissue_slot,

  // DOWN ORDER CHECK FOR THE LOOKUP IN THE ISSUE REGISTER
  input  logic [REPLAY_SLOT_W-1:0]   lookup_slot,
  input  logic [SET_W-1:0]           lookup_set,
  output logic                       order_conflict,

  // BACK-INVALIDATION HOLD FOR THE LOOKUP IN THE ISSUE REGISTER
  output logic [WAYS-1:0]            held_ways,
  output logic                       lookup_holds,

  // OUTCOME
  input  logic                       resolve,
  input  logic [REPLAY_SLOT_W-1:0]   resolve_slot,
  input  logic                       resolve_again,
  input  logic                       resolve_hold,
  input  logic [2:0]                 resolve_way,
  input  logic                       resolve_miss
);

  localparam int ENTRIES = REPLAY_ENTRIES;
  localparam int UP_LIMIT = REPLAY_ENTRIES - 2;  // two entries always left for down-class work
  localparam int SET_LSB = RQ_LINE + 2;

  // Acknowledgements never enter the buffer, so their flags on top of the request are not stored
  localparam int STORED_W = RQ_FINAL;

  logic [STORED_W-1:0]          entry_q [ENTRIES];
  logic [ENTRIES-1:0]           valid_q;
  logic [ENTRIES-1:0]           waiting_q;
  logic [ENTRIES-1:0]           holding_q;     // back-invalidated, holds a way or its set until it leaves
  logic [2:0]                   hold_way_q [ENTRIES];
  logic [ENTRIES-1:0]           hold_miss_q;
  logic [ENTRIES-1:0]           older [ENTRIES];    // older[i][j]: entry i was allocated before entry j
  logic [ENTRIES-1:0]           down_entry;
  logic [ENTRIES-1:0]           down_waiting;
  logic [ENTRIES-1:0]           up_waiting;
  logic [ENTRIES-1:0]           down_oldest;
  logic [ENTRIES-1:0]           up_oldest;
  logic [ENTRIES-1:0]           same_set;
  logic [ENTRIES-1:0]           older_than_lookup;
  logic [$clog2(ENTRIES):0]     up_count;

  function automatic logic [REPLAY_SLOT_W-1:0] encode(logic [ENTRIES-1:0] onehot);
    logic [REPLAY_SLOT_W-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | ({REPLAY_SLOT_W{onehot[i]}} & REPLAY_SLOT_W'(i));
    end
    return index;
  endfunction

  // ENTRY CLASS
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      down_entry[i] = (entry_q[i][RQ_KIND +: 3] >= RQ_PROBE_INV);
    end
  end

  assign down_waiting = valid_q & waiting_q & down_entry;
  assign up_waiting = valid_q & waiting_q & ~down_entry;

  // FREE SLOT AND CAPACITY
  always_comb begin
    free_slot = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_slot = REPLAY_SLOT_W'(i);
      end
    end
  end

  always_comb begin
    up_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      up_count = up_count + {{$clog2(ENTRIES){1'b0}}, valid_q[i] & ~down_entry[i]};
    end
  end

  assign can_take_down = ~&valid_q;
  assign can_take_up = can_take_down & (up_count < ($clog2(ENTRIES)+1)'(UP_LIMIT));

  // OLDEST WAITING ENTRY OF EACH CLASS
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic down_beaten;
      logic up_beaten;
      down_beaten = 1'b0;
      up_beaten = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        down_beaten = down_beaten | (down_waiting[j] & older[j][i]);
        up_beaten = up_beaten | (up_waiting[j] & older[j][i]);
      end
      down_oldest[i] = down_waiting[i] & ~down_beaten;
      up_oldest[i] = up_waiting[i] & ~up_beaten;
    end
  end

  assign down_ready = |down_waiting;
  assign up_ready = |up_waiting;
  assign down_slot = encode(down_oldest);
  assign up_slot = encode(up_oldest);

  always_comb begin
    down_request = '0;
    up_request = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      down_request = down_request | ({BANK_REQUEST_W{down_oldest[i]}} & BANK_REQUEST_W'(entry_q[i]));
      up_request = up_request | ({BANK_REQUEST_W{up_oldest[i]}} & BANK_REQUEST_W'(entry_q[i]));
    end
  end

  // DOWN ORDER CHECK
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      same_set[i] = (entry_q[i][SET_LSB +: SET_W] == lookup_set);
      older_than_lookup[i] = older[i][lookup_slot];
    end
  end

  assign order_conflict = |(down_waiting & older_than_lookup & same_set);

  // BACK-INVALIDATION HOLD
  // A hit holds its own way and a miss the whole set. A holding entry counts while it is
  // reissued too, so a younger lookup right behind it is also held.
  always_comb begin
    held_ways = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (valid_q[i] & holding_q[i] & older_than_lookup[i] & same_set[i]) begin
        held_ways = held_ways | (hold_miss_q[i] ? {WAYS{1'b1}} : (WAYS'(1) << hold_way_q[i]));
      end
    end
  end

  assign lookup_holds = valid_q[lookup_slot] & holding_q[lookup_slot];

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      waiting_q <= '0;
      holding_q <= '0;
    end else begin
      if (alloc) begin
        valid_q[free_slot] <= 1'b1;
        waiting_q[free_slot] <= 1'b0;
        holding_q[free_slot] <= 1'b0;
      end
      if (reissue) begin
        waiting_q[reissue_slot] <= 1'b0;
      end
      if (resolve & resolve_again) begin
        waiting_q[resolve_slot] <= 1'b1;
      end
      if (resolve & resolve_again & resolve_hold) begin
        holding_q[resolve_slot] <= 1'b1;
      end
      if (resolve & ~resolve_again) begin
        valid_q[resolve_slot] <= 1'b0;
      end
    end
  end

  // AGE ORDER
  // A new entry is younger than every valid entry. Stale bits of free entries are masked by valid_q.
  // An entry is never older than itself, so the diagonal is a constant and has no flop.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end else begin : g_pair
        logic older_q;

        always_ff @(posedge clk) begin
          if (alloc & (free_slot == REPLAY_SLOT_W'(i))) begin
            older_q <= 1'b0;
          end else if (alloc & (free_slot == REPLAY_SLOT_W'(j))) begin
            older_q <= valid_q[i];
          end
        end

        assign older[i][j] = older_q;
      end
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    if (alloc) begin
      entry_q[free_slot] <= alloc_request[STORED_W-1:0];
    end
    if (resolve & resolve_hold) begin
      hold_way_q[resolve_slot] <= resolve_way;
      hold_miss_q[resolve_slot] <= resolve_miss;
    end
  end

endmodule
