const
  -- SIZES
  WAYS : 2;
  MSHR_COUNT : 2;
  VB_COUNT : 2;
  QUEUE_DEPTH : 2;     -- up class, down class and replay buffer each
  SEQ_COUNT : 8;       -- down messages of one run, never reused

  -- FIXES
  -- Each one can be set false to get back the counterexample it closes.
  SET_COMPARE : true;
  QUALIFIED_REPLAY : true;
  DOWN_ORDER : true;
  RESERVATION : true;
  RETIRE_AFTER_MERGE : true;
  NO_MERGE_AFTER_GRANT : true;
  RESERVED_WAYS : true;
  WB_SLOT_HELD : true;

type
  -- lines 0 to 2 share set 0 of this bank, line 3 is in set 1, line 4 is in another bank
  Line : 0..4;
  BankLine : 0..3;
  SetId : 0..1;
  WayId : 0..WAYS-1;
  MshrId : 0..MSHR_COUNT-1;
  VbId : 0..VB_COUNT-1;
  Seq : 0..SEQ_COUNT-1;

  Source : enum {SRC_I, SRC_D};
  Kind : enum {LK_GET, LK_PROBE, LK_GRANT, LK_WB_GRANT, LK_ACK};
  Outcome : enum {OUT_REPLAY, OUT_HIT, OUT_MISS, OUT_MERGE, OUT_BACK_INV,
                  OUT_PROBE_DONE, OUT_FILL_DONE, OUT_WB_SEND, OUT_ACK_DONE};
  MshrState : enum {MSHR_FREE, MSHR_WAIT, MSHR_RETIRING};
  VbUse : enum {VB_FREE, VB_EVICT, VB_PROBE};

  Lookup : record
    valid : boolean;
    kind : Kind;
    line : BankLine;
    src : Source;
    mshr_id : MshrId;
    vb_id : VbId;
    seq : Seq;
  end;
  Queue : array [0..QUEUE_DEPTH-1] of Lookup;

  -- hub answer, registered at the edge after issue
  Match : record
    mshr_hit : boolean;
    mshr_id : MshrId;
    merge_ok : boolean;
    mask_i : boolean;
    mask_d : boolean;
    mshr_way : WayId;
    vb_hit : boolean;
    vb_data_ok : boolean;
    vb_dirty : boolean;
    alloc_mshr_ok : boolean;
    alloc_mshr_id : MshrId;
    alloc_vb_ok : boolean;
    alloc_vb_id : VbId;
  end;

  -- what the result stage writes into the top's tables at the next edge
  Update : record
    valid : boolean;
    outcome : Outcome;
    lookup : Lookup;
    mshr_id : MshrId;
    way : WayId;
    vb_used : boolean;
    vb_id : VbId;
    victim : BankLine;
    victim_dirty : boolean;
    changed : boolean;         -- allocated, merged, retired or moved a victim
    da_cmd : boolean;
    held_mshr : boolean;       -- reservations the hub made for this lookup
    held_mshr_id : MshrId;
    held_vb : boolean;
    held_vb_id : VbId;
  end;

var
  -- STATE SRAM
  ways : array [SetId] of array [WayId] of record
    valid : boolean;
    line : BankLine;
    dirty : boolean;
    incl : boolean;            -- an L1 may hold the line
    lock : boolean;
    reserved : boolean;
  end;

  -- TOP TABLES
  mshr : array [MshrId] of record
    state : MshrState;
    line : Line;
    way : WayId;
    mask_i : boolean;
    mask_d : boolean;
    grant_sent : boolean;
    reserved : boolean;        -- held by the hub for a lookup in flight
  end;

  vb : array [VbId] of record
    use : VbUse;
    line : BankLine;
    data_ok : boolean;
    dirty : boolean;
    wb_asked : boolean;
    wb_granted : boolean;
    reserved : boolean;
  end;

  -- BANK QUEUES
  upq : Queue;
  dnq : Queue;
  replay : Queue;
  ackq : Lookup;
  ack_owed : array [BankLine] of boolean;   -- INV sent, L1 answer not yet in

  -- PIPELINE
  phase : boolean;             -- false: edge that registers the hub answer
  issue : Lookup;
  decide : Lookup;
  match : Match;
  result : Update;
  prev : Update;               -- the lookup of the previous slot, as the bank sees it

  -- ENVIRONMENT

  probe_budget : 0..1;
  other_budget : 0..1;
  other_hold : boolean;        -- other bank's lookup holds an MSHR answer
  other_id : MshrId;
  l1wb_budget : 0..1;
  wb_timer : 0..3;             -- edges until WRITE_L1WB enters the top's command register
  next_seq : Seq;
  done_seq : array [BankLine] of record
    valid : boolean;
    seq : Seq;
  end;


-- HELPERS

function SetOf(x : Line) : SetId;
begin
  if x = 3 then return 1; end;
  return 0;
end;

procedure Empty(var l : Lookup);
begin
  undefine l;
  l.valid := false;
end;

function FindWay(x : BankLine) : 0..WAYS;
begin
  for i : WayId do
    if ways[SetOf(x)][i].valid & ways[SetOf(x)][i].line = x then
      return i;
    end;
  end;
  return WAYS;
end;

function VbCount() : 0..VB_COUNT;
var n : 0..VB_COUNT;
begin
  n := 0;
  for v : VbId do
    if vb[v].use = VB_FREE & !vb[v].reserved then n := n + 1; end;
  end;
  return n;
end;

procedure PushReplay(l : Lookup);
var placed : boolean;
begin
  placed := false;
  for i := 0 to QUEUE_DEPTH - 1 do
    if !placed & !replay[i].valid then
      replay[i] := l;
      placed := true;
    end;
  end;
  assert placed "replay buffer overflow";
end;

procedure PopFront(var q : Queue);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    q[i] := q[i + 1];
  end;
  Empty(q[QUEUE_DEPTH - 1]);
end;

function DirtyInFlight(x : BankLine) : boolean;
begin
  if result.valid & result.victim_dirty then
    if result.victim = x then return true; end;
  end;
  return exists v : VbId do vb[v].use = VB_EVICT & vb[v].line = x & vb[v].dirty end;
end;


-- HUB (edge after issue)

procedure HubAnswer();
var x : BankLine;
begin
  undefine match;
  match.mshr_hit := false;
  match.vb_hit := false;
  match.alloc_mshr_ok := false;
  match.alloc_vb_ok := false;
  if !issue.valid | issue.kind = LK_ACK then return; end;
  x := issue.line;

  for m : MshrId do
    if mshr[m].state != MSHR_FREE & mshr[m].line = x then
      match.mshr_hit := true;
      match.mshr_id := m;
      match.merge_ok := !(NO_MERGE_AFTER_GRANT & mshr[m].grant_sent);
      match.mask_i := mshr[m].mask_i;
      match.mask_d := mshr[m].mask_d;
      match.mshr_way := mshr[m].way;
    end;
  end;
  for v : VbId do
    if vb[v].use != VB_FREE & vb[v].line = x then
      match.vb_hit := true;
      match.vb_data_ok := vb[v].data_ok;
      match.vb_dirty := vb[v].dirty & vb[v].use = VB_EVICT;
    end;
  end;

  -- reservations
  if issue.kind = LK_GET then
    for m : MshrId do
      if mshr[m].state = MSHR_FREE & !mshr[m].reserved then
        if !match.alloc_mshr_ok then
          match.alloc_mshr_ok := true;
          match.alloc_mshr_id := m;
        end;
      end;
    end;
    if RESERVATION & match.alloc_mshr_ok then
      mshr[match.alloc_mshr_id].reserved := true;
    end;
  end;
  if issue.kind = LK_GET | issue.kind = LK_PROBE then
    for v : VbId do
      if !match.alloc_vb_ok & vb[v].use = VB_FREE & !vb[v].reserved then
        -- evictions leave the last line for probes
        if issue.kind = LK_PROBE | VbCount() >= 2 then
          match.alloc_vb_ok := true;
          match.alloc_vb_id := v;
        end;
      end;
    end;
    if match.alloc_vb_ok then
      vb[match.alloc_vb_id].reserved := true;
    end;
  end;
end;


-- DECIDE (state SRAM read, outcome, state SRAM write)

function PrevBlocks(l : Lookup) : boolean;
begin
  if l.kind = LK_ACK | !prev.valid then return false; end;
  if QUALIFIED_REPLAY & !prev.changed then return false; end;
  if SET_COMPARE then
    return SetOf(prev.lookup.line) = SetOf(l.line);
  end;
  return prev.lookup.line = l.line;
end;

function DownBlocked(l : Lookup) : boolean;
begin
  -- a refused lookup of the previous slot is already in the replay buffer here
  if !DOWN_ORDER | l.kind = LK_GET | l.kind = LK_ACK then return false; end;
  return exists i : 0..QUEUE_DEPTH-1 do
    replay[i].valid & replay[i].kind != LK_GET & replay[i].kind != LK_ACK
    & replay[i].seq < l.seq & SetOf(replay[i].line) = SetOf(l.line)
  end;
end;

procedure StartResult(l : Lookup);
begin
  undefine result;
  result.valid := true;
  result.lookup := l;
  result.outcome := OUT_REPLAY;
  result.changed := false;
  result.vb_used := false;
  result.victim_dirty := false;
  result.da_cmd := false;
  result.held_mshr := match.alloc_mshr_ok;
  if match.alloc_mshr_ok then result.held_mshr_id := match.alloc_mshr_id; end;
  result.held_vb := match.alloc_vb_ok;
  if match.alloc_vb_ok then result.held_vb_id := match.alloc_vb_id; end;
end;

procedure Decide();
var
  l : Lookup;
  x : BankLine;
  s : SetId;
  w : WayId;
  found : 0..WAYS;
  hit : boolean;
  victim_found : boolean;
begin
  l := decide;
  x := l.line;
  s := SetOf(x);
  StartResult(l);
  found := FindWay(x);
  hit := found < WAYS;
  if hit then w := found; end;

  -- ordering and lock rules
  if PrevBlocks(l) | DownBlocked(l) then return; end;
  if l.kind != LK_ACK & hit then
    if ways[s][w].lock then return; end;
  end;

  switch l.kind
    case LK_ACK:
      assert hit "acknowledgement for a line that left its way";
      ways[s][w].incl := false;
      ways[s][w].lock := false;
      result.outcome := OUT_ACK_DONE;

    case LK_GET:
      if match.vb_hit then return; end;
      if match.mshr_hit then
        if match.merge_ok & !(l.src = SRC_I & match.mask_i) & !(l.src = SRC_D & match.mask_d) then
          result.outcome := OUT_MERGE;
          result.mshr_id := match.mshr_id;
          result.changed := true;
        end;
      elsif hit then
        ways[s][w].incl := true;
        result.outcome := OUT_HIT;
        result.da_cmd := true;
      elsif match.alloc_mshr_ok then
        victim_found := false;
        for i : WayId do
          if !victim_found & !ways[s][i].valid
             & !(RESERVED_WAYS & ways[s][i].reserved) then
            victim_found := true;
            w := i;
          end;
        end;
        for i : WayId do
          if !victim_found & !ways[s][i].lock
             & !(RESERVED_WAYS & ways[s][i].reserved) then
            victim_found := true;
            w := i;
          end;
        end;
        if !victim_found then return; end;
        if ways[s][w].valid & ways[s][w].incl then
          ways[s][w].lock := true;
          result.outcome := OUT_BACK_INV;
          result.victim := ways[s][w].line;
          return;
        end;
        if ways[s][w].valid & ways[s][w].dirty then
          if !match.alloc_vb_ok then return; end;
          result.victim_dirty := true;
          result.victim := ways[s][w].line;
          result.vb_used := true;
          result.vb_id := match.alloc_vb_id;
          result.da_cmd := true;
        end;
        undefine ways[s][w].line;
        ways[s][w].valid := false;
        ways[s][w].dirty := false;
        ways[s][w].incl := false;
        ways[s][w].reserved := true;
        result.outcome := OUT_MISS;
        result.mshr_id := match.alloc_mshr_id;
        result.way := w;
        result.changed := true;
      end;

    case LK_PROBE:
      if hit then
        if ways[s][w].incl then
          ways[s][w].lock := true;
          result.outcome := OUT_BACK_INV;
          result.victim := x;
          return;
        end;
        if ways[s][w].dirty then
          if !match.alloc_vb_ok then return; end;
          result.vb_used := true;
          result.vb_id := match.alloc_vb_id;
          result.da_cmd := true;
        end;
        undefine ways[s][w].line;
        ways[s][w].valid := false;
        ways[s][w].dirty := false;
        result.outcome := OUT_PROBE_DONE;
      else
        if match.vb_hit & !match.vb_data_ok then return; end;
        if !match.vb_hit | !match.vb_dirty then
          assert !DirtyInFlight(x) "probe answered not present while the line's dirty data is on its way to the victim buffer";
        end;
        result.outcome := OUT_PROBE_DONE;
      end;

    case LK_GRANT:
      assert match.mshr_hit "grant for no MSHR";
      w := match.mshr_way;
      assert ways[s][w].reserved & !ways[s][w].valid "grant into a way that is not reserved for it";
      ways[s][w].valid := true;
      ways[s][w].line := x;
      ways[s][w].dirty := false;
      ways[s][w].incl := match.mask_i | match.mask_d;
      ways[s][w].reserved := false;
      result.outcome := OUT_FILL_DONE;
      result.mshr_id := l.mshr_id;
      result.changed := true;
      result.da_cmd := true;

    case LK_WB_GRANT:
      result.outcome := OUT_WB_SEND;
      result.vb_id := l.vb_id;
  end;
end;

-- A WRITE_L1WB owns the command slot two edges ahead, so a lookup that could
-- need that slot is replayed before its state write.
function SlotTaken(l : Lookup) : boolean;
begin
  return WB_SLOT_HELD & wb_timer = 1 & l.kind != LK_ACK & l.kind != LK_WB_GRANT;
end;


-- RESULT STAGE (top tables written at the edge after the state write)

procedure ApplyResult();
var
  x : BankLine;
  m : MshrId;
  v : VbId;
begin
  if !result.valid then return; end;
  x := result.lookup.line;

  -- release unused reservations
  if result.held_mshr & result.outcome != OUT_MISS & RESERVATION then
    mshr[result.held_mshr_id].reserved := false;
  end;
  if result.held_vb & !result.vb_used then
    vb[result.held_vb_id].reserved := false;
  end;

  switch result.outcome
    case OUT_REPLAY:
      PushReplay(result.lookup);

    case OUT_MISS:
      m := result.mshr_id;
      assert mshr[m].state = MSHR_FREE "one MSHR given to two misses";
      assert !exists i : MshrId do mshr[i].state != MSHR_FREE & mshr[i].line = x end
        "two MSHRs for one line";
      assert !DirtyInFlight(x) "second upward request for a line whose victim has not left";
      assert !exists i : MshrId do
          mshr[i].state = MSHR_WAIT & mshr[i].line != 4
          & SetOf(mshr[i].line) = SetOf(x) & mshr[i].way = result.way end
        "two misses given the same way";
      mshr[m].state := MSHR_WAIT;
      mshr[m].line := x;
      mshr[m].way := result.way;
      mshr[m].mask_i := result.lookup.src = SRC_I;
      mshr[m].mask_d := result.lookup.src = SRC_D;
      mshr[m].grant_sent := false;
      mshr[m].reserved := false;

    case OUT_MERGE:
      m := result.mshr_id;
      assert mshr[m].state != MSHR_FREE & mshr[m].line = x "merge into an MSHR that has retired";
      assert mshr[m].state = MSHR_WAIT "merge after the fill lost its inclusion bit";
      if result.lookup.src = SRC_I then
        mshr[m].mask_i := true;
      else
        mshr[m].mask_d := true;
      end;

    case OUT_FILL_DONE:
      mshr[result.mshr_id].state := MSHR_RETIRING;

    case OUT_WB_SEND:
      vb[result.lookup.vb_id].wb_granted := true;

    case OUT_BACK_INV:
      PushReplay(result.lookup);
      ack_owed[result.victim] := true;
  end;

  if result.vb_used then
    v := result.vb_id;
    vb[v].reserved := false;
    vb[v].data_ok := false;
    vb[v].wb_asked := false;
    vb[v].wb_granted := false;
    if result.victim_dirty then
      vb[v].use := VB_EVICT;
      vb[v].line := result.victim;
      vb[v].dirty := true;
    else
      vb[v].use := VB_PROBE;
      vb[v].line := x;
      vb[v].dirty := false;
    end;
  end;

  -- down order, one line at a time
  if result.outcome != OUT_REPLAY & result.outcome != OUT_BACK_INV
     & result.lookup.kind != LK_GET & result.lookup.kind != LK_ACK then
    if done_seq[x].valid then
      assert result.lookup.seq > done_seq[x].seq "down-channel order broken for a line";
    end;
    done_seq[x].valid := true;
    done_seq[x].seq := result.lookup.seq;
  end;
end;


-- ISSUE (replays first, then down class, then up class)

procedure IssueNext();
begin
  Empty(issue);
  if ackq.valid then
    issue := ackq;
    Empty(ackq);
  elsif replay[0].valid then
    issue := replay[0];
    PopFront(replay);
  elsif dnq[0].valid then
    issue := dnq[0];
    PopFront(dnq);
  elsif upq[0].valid then
    issue := upq[0];
    PopFront(upq);
  end;
end;


-- CLOCK

rule "clock edge"
  true
==>
begin
  if wb_timer > 0 then
    wb_timer := wb_timer - 1;
    if wb_timer = 0 & !phase & result.valid & result.da_cmd then
      error "WRITE_L1WB lost its fixed slot to the bank's own command";
    end;
  end;

  if !phase then
    -- hub answer for the lookup in the issue register, then the tables see the older result
    HubAnswer();
    ApplyResult();
    prev := result;
    undefine result;
    result.valid := false;
    decide := issue;
    Empty(issue);
  else
    if decide.valid then
      if SlotTaken(decide) then
        StartResult(decide);
      else
        Decide();
      end;
    end;
    Empty(decide);
    undefine match;
    IssueNext();
  end;
  phase := !phase;
end;


-- ENVIRONMENT

function MergeInFlight(m : MshrId) : boolean;
begin
  if result.valid & result.outcome = OUT_MERGE then
    if result.mshr_id = m then return true; end;
  end;
  if decide.valid & decide.kind = LK_GET & match.mshr_hit then
    if match.mshr_id = m then return true; end;
  end;
  return false;
end;

ruleset m : MshrId do
  rule "home agent grants"
    mshr[m].state = MSHR_WAIT & !mshr[m].grant_sent & mshr[m].line != 4
    & !dnq[QUEUE_DEPTH - 1].valid & next_seq < SEQ_COUNT - 1
  ==>
  var i : 0..QUEUE_DEPTH;
  begin
    i := 0;
    while dnq[i].valid do i := i + 1; end;
    dnq[i].valid := true;
    dnq[i].kind := LK_GRANT;
    dnq[i].line := mshr[m].line;
    dnq[i].mshr_id := m;
    dnq[i].seq := next_seq;
    next_seq := next_seq + 1;
    mshr[m].grant_sent := true;
  end;

  rule "MSHR retires"
    mshr[m].state = MSHR_RETIRING & !(RETIRE_AFTER_MERGE & MergeInFlight(m))
  ==>
  begin
    undefine mshr[m];
    mshr[m].state := MSHR_FREE;
    mshr[m].reserved := false;
  end;

  rule "other bank retires its miss"
    mshr[m].state = MSHR_WAIT & mshr[m].line = 4
  ==>
  begin
    undefine mshr[m];
    mshr[m].state := MSHR_FREE;
    mshr[m].reserved := false;
  end;
end;

-- The other bank's lookup takes its hub answer and, two edges later, its MSHR.
rule "other bank's lookup reaches the hub"
  other_budget > 0 & !phase
==>
var found : boolean;
begin
  other_budget := 0;
  found := false;
  for m : MshrId do
    if !found & mshr[m].state = MSHR_FREE & !mshr[m].reserved then
      found := true;
      other_id := m;
    end;
  end;
  if found then
    other_hold := true;
    if RESERVATION then
      mshr[other_id].reserved := true;
    end;
  end;
end;

rule "other bank allocates"
  other_hold & !phase
==>
begin
  assert mshr[other_id].state = MSHR_FREE "one MSHR given to two misses";
  mshr[other_id].state := MSHR_WAIT;
  mshr[other_id].line := 4;
  undefine mshr[other_id].way;
  mshr[other_id].mask_i := false;
  mshr[other_id].mask_d := true;
  mshr[other_id].grant_sent := false;
  mshr[other_id].reserved := false;
  other_hold := false;
  undefine other_id;
end;

ruleset x : BankLine do
  rule "home agent probes"
    probe_budget > 0 & !dnq[QUEUE_DEPTH - 1].valid & next_seq < SEQ_COUNT - 1
  ==>
  var i : 0..QUEUE_DEPTH;
  begin
    i := 0;
    while dnq[i].valid do i := i + 1; end;
    dnq[i].valid := true;
    dnq[i].kind := LK_PROBE;
    dnq[i].line := x;
    dnq[i].seq := next_seq;
    next_seq := next_seq + 1;
    probe_budget := 0;
  end;
end;

ruleset v : VbId do
  rule "da_rdata fills a victim line"
    vb[v].use != VB_FREE & !vb[v].data_ok
  ==>
  begin
    vb[v].data_ok := true;
  end;

  rule "home agent grants a writeback"
    vb[v].use = VB_EVICT & !vb[v].wb_asked & !dnq[QUEUE_DEPTH - 1].valid
    & next_seq < SEQ_COUNT - 1
  ==>
  var i : 0..QUEUE_DEPTH;
  begin
    i := 0;
    while dnq[i].valid do i := i + 1; end;
    dnq[i].valid := true;
    dnq[i].kind := LK_WB_GRANT;
    dnq[i].line := vb[v].line;
    dnq[i].vb_id := v;
    dnq[i].seq := next_seq;
    vb[v].wb_asked := true;
    next_seq := next_seq + 1;
  end;

  rule "victim line drains"
    vb[v].use != VB_FREE & vb[v].data_ok & (vb[v].use = VB_PROBE | vb[v].wb_granted)
  ==>
  begin
    undefine vb[v];
    vb[v].use := VB_FREE;
    vb[v].reserved := false;
  end;
end;

ruleset x : BankLine do
  rule "L1 answers a back-invalidation"
    ack_owed[x] & !ackq.valid
  ==>
  begin
    ackq.valid := true;
    ackq.kind := LK_ACK;
    ackq.line := x;
    ack_owed[x] := false;
  end;
end;

rule "last l1_wb beat of a line"
  l1wb_budget > 0 & wb_timer = 0
==>
begin
  l1wb_budget := 0;
  wb_timer := 3;
end;


-- START

-- The two L1 requests come from different L1s, so they can merge.
ruleset first : BankLine; second : BankLine do
  startstate
  begin
    for s : SetId do
      for w : WayId do
        undefine ways[s][w];
        ways[s][w].valid := false;
        ways[s][w].dirty := false;
        ways[s][w].incl := false;
        ways[s][w].lock := false;
        ways[s][w].reserved := false;
      end;
    end;
    -- set 0 starts full: line 0 dirty, line 1 held by an L1
    ways[0][0].valid := true;
    ways[0][0].line := 0;
    ways[0][0].dirty := true;
    ways[0][1].valid := true;
    ways[0][1].line := 1;
    ways[0][1].incl := true;

    for m : MshrId do
      undefine mshr[m];
      mshr[m].state := MSHR_FREE;
      mshr[m].reserved := false;
    end;
    for v : VbId do
      undefine vb[v];
      vb[v].use := VB_FREE;
      vb[v].reserved := false;
    end;
    for i := 0 to QUEUE_DEPTH - 1 do Empty(upq[i]); end;
    for i := 0 to QUEUE_DEPTH - 1 do Empty(dnq[i]); end;
    for i := 0 to QUEUE_DEPTH - 1 do Empty(replay[i]); end;
    Empty(ackq);
    for x : BankLine do
      ack_owed[x] := false;
    end;

    upq[0].valid := true;
    upq[0].kind := LK_GET;
    upq[0].line := first;
    upq[0].src := SRC_I;
    upq[1].valid := true;
    upq[1].kind := LK_GET;
    upq[1].line := second;
    upq[1].src := SRC_D;

    phase := false;
    Empty(issue);
    Empty(decide);
    undefine match;
    undefine result;
    result.valid := false;
    undefine prev;
    prev.valid := false;

    probe_budget := 1;
    other_budget := 1;
    other_hold := false;
    undefine other_id;
    l1wb_budget := 1;
    wb_timer := 0;
    next_seq := 0;
    for x : BankLine do
      undefine done_seq[x];
      done_seq[x].valid := false;
    end;
  end;
end;


-- PROPERTIES

liveness "every lookup completes"
  !upq[0].valid & !dnq[0].valid & !replay[0].valid & !ackq.valid
  & !exists x : BankLine do ack_owed[x] end
  & !issue.valid & !decide.valid & !result.valid;
