const
  -- SIZES
  LINE_COUNT : 2;      -- both in one set of one way
  MSHR_COUNT : 1;      -- a second one is usable only when the reserved bit is removed
  VB_COUNT : 2;
  BI_COUNT : 1;
  VALUE_COUNT : 2;
  L1REQ_DEPTH : 1;
  L1RSP_DEPTH : 2;
  L1WB_DEPTH : 1;
  UP_DEPTH : 1;        -- up-class entries of the bank
  DN_CREDITS : 2;
  HAREQ_CREDITS : 1;
  HARSP_CREDITS : 1;

  -- FIXES
  -- Each one can be set false to get back the counterexample it closes.
  ACKS_ON_L1_WB : true;
  LOCK_CHECK : true;
  RESERVED_WAYS : true;
  PROBE_LINE_KEPT : true;
  PROBE_DATA_BUFFERED : true;
  FIXED_WB_WRITE : true;
  NO_MERGE_AFTER_GRANT : true;

type
  Line : scalarset(LINE_COUNT);
  MshrId : scalarset(MSHR_COUNT);
  VbId : scalarset(VB_COUNT);
  BiId : scalarset(BI_COUNT);
  Value : 0..VALUE_COUNT-1;
  Cache : enum {L1I, L1D};
  UpSlot : 0..UP_DEPTH-1;

  L1State : enum {L1_INVALID, L1_SHARED, L1_MODIFIED};
  ReqKind : enum {REQ_GET_S, REQ_GET_M, REQ_PUT_M, REQ_ACK, REQ_ACK_DATA};
  RspKind : enum {L1_GRANT_S, L1_GRANT_M, L1_WB_GRANT, L1_WB_CANCEL, L1_INV};
  WbKind : enum {WB_ACK, WB_ACK_DATA, WB_WB_DATA};
  LineState : enum {ST_I, ST_S, ST_E, ST_M, ST_OWNED_L1D};
  DnKind : enum {HA_PROBE_INV, HA_PROBE_SHARED, HA_GRANT_S, HA_GRANT_E, HA_GRANT_M, HA_WB_GRANT};
  HaReqKind : enum {HA_READ_SHARED, HA_READ_UNIQUE, HA_WRITEBACK};
  HaRspKind : enum {HA_PROBE_ACK, HA_PROBE_DATA, HA_WB_DATA, HA_WB_CANCEL};
  ProbeResult : enum {PROBE_NOT_PRESENT, PROBE_CLEAN, PROBE_DATA_FOLLOWS};
  VbUse : enum {VB_FREE, VB_EVICT, VB_PROBE};
  DirState : enum {DIR_NONE, DIR_SHARED, DIR_OWNER};
  HomeBusy : enum {HOME_IDLE, HOME_PROBE, HOME_PROBE_DATA, HOME_WB};

var
  -- L1 CACHES
  l1 : array [Cache] of record
    state : array [Line] of L1State;
    data : array [Line] of Value;
    pending : boolean;         -- one request outstanding
    pend_kind : ReqKind;
    pend_line : Line;
  end;

  -- L1 LINKS
  l1req : array [0..L1REQ_DEPTH-1] of record
    kind : ReqKind;
    src : Cache;
    line : Line;
    data : Value;
  end;
  l1req_count : 0..L1REQ_DEPTH;

  l1rsp : array [0..L1RSP_DEPTH-1] of record
    kind : RspKind;
    dst : Cache;
    line : Line;
    data : Value;
  end;
  l1rsp_count : 0..L1RSP_DEPTH;

  l1wb : array [0..L1WB_DEPTH-1] of record
    kind : WbKind;
    src : Cache;
    line : Line;
    data : Value;
  end;
  l1wb_count : 0..L1WB_DEPTH;

  -- SLICE
  way : record
    tag : Line;
    state : LineState;
    incl : array [Cache] of boolean;
    lock : boolean;
    reserved : boolean;
    data : Value;              -- data-array contents
  end;

  upq : array [UpSlot] of record
    valid : boolean;
    kind : ReqKind;
    src : Cache;
    line : Line;
  end;

  mshr : array [MshrId] of record
    valid : boolean;
    line : Line;
    unique : boolean;
    miss : array [Cache] of boolean;
    sent : boolean;
    granted : boolean;         -- grant has reached the bank
  end;

  vb : array [VbId] of record
    use : VbUse;
    line : Line;
    data : Value;
    data_ok : boolean;
    dirty : boolean;
    wb_sent : boolean;
    wb_granted : boolean;
    probe_owed : boolean;
    header_wait : boolean;
  end;

  bi : array [BiId] of record
    valid : boolean;
    line : Line;
    put_grant : boolean;            -- entry of a PUT_GRANT
    wait : array [Cache] of boolean;
    done : array [Cache] of boolean;
    with_data : array [Cache] of boolean;
  end;

  capture : array [Cache] of Value;   -- last l1_wb line held by the arrays

  headers : array [0..DN_CREDITS-1] of record
    line : Line;
    result : ProbeResult;
    has_vb : boolean;
    vb_id : VbId;
  end;
  header_count : 0..DN_CREDITS;

  direct : record
    valid : boolean;
    line : Line;
    data : Value;
  end;

  -- HOME-AGENT CHANNELS
  hadn : array [0..DN_CREDITS-1] of record
    kind : DnKind;
    line : Line;
    mshr_id : MshrId;
    vb_id : VbId;
    data : Value;
  end;
  hadn_count : 0..DN_CREDITS;

  hareq : array [0..HAREQ_CREDITS-1] of record
    kind : HaReqKind;
    line : Line;
    mshr_id : MshrId;
    vb_id : VbId;
  end;
  hareq_count : 0..HAREQ_CREDITS;
  hareq_credit : 0..HAREQ_CREDITS;

  harsp : array [0..HARSP_CREDITS-1] of record
    kind : HaRspKind;
    line : Line;
    result : ProbeResult;
    data : Value;
  end;
  harsp_count : 0..HARSP_CREDITS;
  harsp_credit : 0..HARSP_CREDITS;

  -- HOME AGENT AND THE REST OF THE SYSTEM
  home : array [Line] of record
    mem : Value;
    dir : DirState;
    busy : HomeBusy;
    want_m : boolean;
    latest : Value;            -- last written value
  end;


-- QUEUE HELPERS

procedure PushL1Req(k : ReqKind; c : Cache; x : Line; d : Value);
begin
  assert l1req_count < L1REQ_DEPTH "l1_req overflow";
  l1req[l1req_count].kind := k;
  l1req[l1req_count].src := c;
  l1req[l1req_count].line := x;
  if k = REQ_ACK_DATA then
    l1req[l1req_count].data := d;
  end;
  l1req_count := l1req_count + 1;
end;

procedure PopL1Req();
var i : 0..L1REQ_DEPTH;
begin
  i := 0;
  while i + 1 < L1REQ_DEPTH do
    l1req[i] := l1req[i + 1];
    i := i + 1;
  end;
  undefine l1req[L1REQ_DEPTH - 1];
  l1req_count := l1req_count - 1;
end;

procedure PushL1Rsp(k : RspKind; c : Cache; x : Line; d : Value);
begin
  assert l1rsp_count < L1RSP_DEPTH "l1_rsp overflow";
  l1rsp[l1rsp_count].kind := k;
  l1rsp[l1rsp_count].dst := c;
  l1rsp[l1rsp_count].line := x;
  if k = L1_GRANT_S | k = L1_GRANT_M then
    l1rsp[l1rsp_count].data := d;
  end;
  l1rsp_count := l1rsp_count + 1;
end;

procedure PopL1Rsp();
var i : 0..L1RSP_DEPTH;
begin
  i := 0;
  while i + 1 < L1RSP_DEPTH do
    l1rsp[i] := l1rsp[i + 1];
    i := i + 1;
  end;
  undefine l1rsp[L1RSP_DEPTH - 1];
  l1rsp_count := l1rsp_count - 1;
end;

procedure PushL1Wb(k : WbKind; c : Cache; x : Line; d : Value);
begin
  assert l1wb_count < L1WB_DEPTH "l1_wb overflow";
  l1wb[l1wb_count].kind := k;
  l1wb[l1wb_count].src := c;
  l1wb[l1wb_count].line := x;
  if k != WB_ACK then
    l1wb[l1wb_count].data := d;
  end;
  l1wb_count := l1wb_count + 1;
end;

procedure PopL1Wb();
var i : 0..L1WB_DEPTH;
begin
  i := 0;
  while i + 1 < L1WB_DEPTH do
    l1wb[i] := l1wb[i + 1];
    i := i + 1;
  end;
  undefine l1wb[L1WB_DEPTH - 1];
  l1wb_count := l1wb_count - 1;
end;

procedure PopHaDn();
var i : 0..DN_CREDITS;
begin
  i := 0;
  while i + 1 < DN_CREDITS do
    hadn[i] := hadn[i + 1];
    i := i + 1;
  end;
  undefine hadn[DN_CREDITS - 1];
  hadn_count := hadn_count - 1;
end;

procedure PushHaReq(k : HaReqKind; x : Line);
begin
  assert hareq_credit > 0 "ha_req sent without a credit";
  hareq[hareq_count].kind := k;
  hareq[hareq_count].line := x;
  hareq_count := hareq_count + 1;
  hareq_credit := hareq_credit - 1;
end;

procedure PopHaReq();
var i : 0..HAREQ_CREDITS;
begin
  i := 0;
  while i + 1 < HAREQ_CREDITS do
    hareq[i] := hareq[i + 1];
    i := i + 1;
  end;
  undefine hareq[HAREQ_CREDITS - 1];
  hareq_count := hareq_count - 1;
  hareq_credit := hareq_credit + 1;
end;

procedure PushHaRsp(k : HaRspKind; x : Line; r : ProbeResult; d : Value);
begin
  assert harsp_credit > 0 "ha_rsp sent without a credit";
  harsp[harsp_count].kind := k;
  harsp[harsp_count].line := x;
  if k = HA_PROBE_ACK then
    harsp[harsp_count].result := r;
  end;
  if k = HA_PROBE_DATA | k = HA_WB_DATA then
    harsp[harsp_count].data := d;
  end;
  harsp_count := harsp_count + 1;
  harsp_credit := harsp_credit - 1;
end;

procedure PopHaRsp();
var i : 0..HARSP_CREDITS;
begin
  i := 0;
  while i + 1 < HARSP_CREDITS do
    harsp[i] := harsp[i + 1];
    i := i + 1;
  end;
  undefine harsp[HARSP_CREDITS - 1];
  harsp_count := harsp_count - 1;
  harsp_credit := harsp_credit + 1;
end;

procedure PushHeader(x : Line; r : ProbeResult);
begin
  assert header_count < DN_CREDITS "probe header queue overflow";
  headers[header_count].line := x;
  headers[header_count].result := r;
  headers[header_count].has_vb := false;
  header_count := header_count + 1;
end;

procedure PopHeader();
var i : 0..DN_CREDITS;
begin
  i := 0;
  while i + 1 < DN_CREDITS do
    headers[i] := headers[i + 1];
    i := i + 1;
  end;
  undefine headers[DN_CREDITS - 1];
  header_count := header_count - 1;
end;


-- SLICE STATE HELPERS

function Hit(x : Line) : boolean;
begin
  if way.state = ST_I then
    return false;
  end;
  return way.tag = x;
end;

function InclCount() : 0..2;
var n : 0..2;
begin
  n := 0;
  for c : Cache do
    if way.incl[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function VbHolds(x : Line) : boolean;
begin
  return exists v : VbId do vb[v].use != VB_FREE & vb[v].line = x end;
end;

function VbFree() : 0..VB_COUNT;
var n : 0..VB_COUNT;
begin
  n := 0;
  for v : VbId do
    if vb[v].use = VB_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function MshrHolds(x : Line) : boolean;
begin
  return exists m : MshrId do mshr[m].valid & mshr[m].line = x end;
end;

function MshrFree() : boolean;
begin
  return exists m : MshrId do !mshr[m].valid end;
end;

function BiFree() : boolean;
begin
  return exists b : BiId do !bi[b].valid end;
end;

function RspRoom() : 0..L1RSP_DEPTH;
begin
  return L1RSP_DEPTH - l1rsp_count;
end;

function HeaderQueued(x : Line) : boolean;
begin
  return exists i := 0 to DN_CREDITS-1 do i < header_count & headers[i].line = x end;
end;

procedure FreeVb(v : VbId);
begin
  undefine vb[v];
  vb[v].use := VB_FREE;
end;

procedure FreeMshr(m : MshrId);
begin
  undefine mshr[m];
  mshr[m].valid := false;
end;

procedure FreeBi(b : BiId);
begin
  undefine bi[b];
  bi[b].valid := false;
end;

procedure FreeUp(q : UpSlot);
begin
  undefine upq[q];
  upq[q].valid := false;
end;

procedure InvalidateWay();
var keep_reserved : boolean;
begin
  keep_reserved := way.reserved;
  undefine way;
  way.state := ST_I;
  way.lock := false;
  way.reserved := keep_reserved;
  for c : Cache do
    way.incl[c] := false;
  end;
end;

-- BACK_INV of the way's L1s; the lookup itself is replayed
procedure BackInv(inv_i : boolean; inv_d : boolean);
var
  n : 0..2;
  placed : boolean;
begin
  n := 0;
  if inv_i then n := n + 1; end;
  if inv_d then n := n + 1; end;
  if !BiFree() | RspRoom() < n then
    return;
  end;
  assert !(exists b : BiId do bi[b].valid & bi[b].line = way.tag end)
    "a second back-invalidation issued for a line that has one outstanding";
  placed := false;
  for b : BiId do
    if !placed & !bi[b].valid then
      placed := true;
      bi[b].valid := true;
      bi[b].line := way.tag;
      bi[b].put_grant := false;
      for c : Cache do
        bi[b].wait[c] := (c = L1I & inv_i) | (c = L1D & inv_d);
        bi[b].done[c] := false;
      end;
      way.lock := true;
      if inv_i then PushL1Rsp(L1_INV, L1I, way.tag, 0); end;
      if inv_d then PushL1Rsp(L1_INV, L1D, way.tag, 0); end;
    end;
  end;
end;

procedure AllocateMshr(x : Line; c : Cache; is_unique : boolean);
var placed : boolean;
begin
  placed := false;
  for m : MshrId do
    if !placed & !mshr[m].valid then
      placed := true;
      mshr[m].valid := true;
      mshr[m].line := x;
      mshr[m].unique := is_unique;
      for d : Cache do
        mshr[m].miss[d] := (d = c);
      end;
      mshr[m].sent := false;
      mshr[m].granted := false;
    end;
  end;
  assert placed "no free MSHR";
end;


-- UP-CLASS LOOKUP

procedure UpLookup(q : UpSlot);
var
  x : Line;
  c : Cache;
  k : ReqKind;
  dirty : boolean;
  placed : boolean;
begin
  x := upq[q].line;
  c := upq[q].src;
  k := upq[q].kind;

  -- lock
  if LOCK_CHECK & Hit(x) then
    if way.lock then return; end;
  end;

  -- victim buffer
  if VbHolds(x) then return; end;

  -- MSHR match
  if k != REQ_PUT_M & MshrHolds(x) then
    for m : MshrId do
      if mshr[m].valid & mshr[m].line = x then
        if k = REQ_GET_S & !mshr[m].unique & !mshr[m].miss[c]
           & !(NO_MERGE_AFTER_GRANT & mshr[m].granted) then
          mshr[m].miss[c] := true;
          FreeUp(q);
        end;
      end;
    end;
    return;
  end;

  -- PUT_M
  if k = REQ_PUT_M then
    if RspRoom() = 0 then return; end;
    if Hit(x) & way.state = ST_OWNED_L1D & way.incl[L1D] then
      if !BiFree() then return; end;
      placed := false;
      for b : BiId do
        if !placed & !bi[b].valid then
          placed := true;
          bi[b].valid := true;
          bi[b].line := x;
          bi[b].put_grant := true;
          for d : Cache do
            bi[b].wait[d] := (d = L1D);
            bi[b].done[d] := false;
          end;
        end;
      end;
      way.lock := true;
      PushL1Rsp(L1_WB_GRANT, L1D, x, 0);
    else
      PushL1Rsp(L1_WB_CANCEL, L1D, x, 0);
    end;
    FreeUp(q);
    return;
  end;

  -- hits
  if Hit(x) then
    if k = REQ_GET_S then
      if way.state = ST_OWNED_L1D & c = L1I then
        BackInv(false, true);
        return;
      end;
      if RspRoom() = 0 then return; end;
      way.incl[c] := true;
      PushL1Rsp(L1_GRANT_S, c, x, way.data);
      FreeUp(q);
      return;
    end;

    if way.incl[L1I] then
      BackInv(true, false);
      return;
    end;
    if way.state != ST_S then
      if RspRoom() = 0 then return; end;
      way.state := ST_OWNED_L1D;
      way.incl[L1D] := true;
      PushL1Rsp(L1_GRANT_M, L1D, x, way.data);
      FreeUp(q);
      return;
    end;

    -- upgrade: the line keeps its own way
    if !MshrFree() | way.reserved then return; end;
    AllocateMshr(x, c, true);
    way.reserved := true;
    FreeUp(q);
    return;
  end;

  -- miss
  if !MshrFree() then return; end;
  if RESERVED_WAYS & way.reserved then return; end;
  if way.lock then return; end;
  if way.state != ST_I & InclCount() > 0 then
    BackInv(way.incl[L1I], way.incl[L1D]);
    return;
  end;

  dirty := way.state = ST_M | way.state = ST_OWNED_L1D;
  if dirty then
    if PROBE_LINE_KEPT & VbFree() < 2 then return; end;
    if VbFree() = 0 then return; end;
    placed := false;
    for v : VbId do
      if !placed & vb[v].use = VB_FREE then
        placed := true;
        vb[v].use := VB_EVICT;
        vb[v].line := way.tag;
        vb[v].data := way.data;
        vb[v].data_ok := false;
        vb[v].dirty := true;
        vb[v].wb_sent := false;
        vb[v].wb_granted := false;
        vb[v].probe_owed := false;
        vb[v].header_wait := false;
      end;
    end;
  end;

  AllocateMshr(x, c, k = REQ_GET_M);
  way.reserved := true;
  InvalidateWay();
  FreeUp(q);
end;


-- DOWN-CLASS LOOKUP (head of ha_dn, which keeps the channel's order)

procedure ProbeLookup();
var
  x : Line;
  inv : boolean;
  placed : boolean;
begin
  x := hadn[0].line;
  inv := hadn[0].kind = HA_PROBE_INV;

  if LOCK_CHECK & Hit(x) then
    if way.lock then return; end;
  end;
  if header_count = DN_CREDITS then return; end;

  if Hit(x) then
    if inv & InclCount() > 0 then
      BackInv(way.incl[L1I], way.incl[L1D]);
      return;
    end;
    if !inv & way.state = ST_OWNED_L1D then
      BackInv(false, true);
      return;
    end;

    if way.state = ST_M | way.state = ST_OWNED_L1D then
      if PROBE_DATA_BUFFERED then
        if VbFree() = 0 then return; end;
        placed := false;
        for v : VbId do
          if !placed & vb[v].use = VB_FREE then
            placed := true;
            vb[v].use := VB_PROBE;
            vb[v].line := x;
            vb[v].data := way.data;
            vb[v].data_ok := false;
            vb[v].dirty := false;
            vb[v].wb_sent := false;
            vb[v].wb_granted := false;
            vb[v].probe_owed := true;
            vb[v].header_wait := true;
            PushHeader(x, PROBE_DATA_FOLLOWS);
            headers[header_count - 1].has_vb := true;
            headers[header_count - 1].vb_id := v;
          end;
        end;
      else
        if direct.valid then return; end;
        direct.valid := true;
        direct.line := x;
        direct.data := way.data;
        PushHeader(x, PROBE_DATA_FOLLOWS);
      end;
    else
      PushHeader(x, PROBE_CLEAN);
    end;

    if inv then
      InvalidateWay();
    else
      way.state := ST_S;
    end;
    PopHaDn();
    return;
  end;

  -- miss in the way: the victim buffer may hold the line
  for v : VbId do
    if vb[v].use = VB_EVICT & vb[v].line = x then
      if !vb[v].data_ok then return; end;
      if vb[v].dirty then
        assert !vb[v].probe_owed "two probes on one victim line";
        vb[v].probe_owed := true;
        vb[v].header_wait := true;
        PushHeader(x, PROBE_DATA_FOLLOWS);
        headers[header_count - 1].has_vb := true;
        headers[header_count - 1].vb_id := v;
        if inv then
          vb[v].dirty := false;
        end;
        PopHaDn();
        return;
      end;
    end;
  end;

  PushHeader(x, PROBE_NOT_PRESENT);
  PopHaDn();
end;

procedure GrantLookup();
var
  x : Line;
  m : MshrId;
  n : 0..2;
begin
  x := hadn[0].line;
  m := hadn[0].mshr_id;
  assert mshr[m].valid & mshr[m].line = x "grant for no MSHR of its line";

  if LOCK_CHECK & Hit(x) then
    if way.lock then return; end;
  end;
  n := 0;
  for c : Cache do
    if mshr[m].miss[c] then n := n + 1; end;
  end;
  if RspRoom() < n then return; end;

  -- FILL_DONE
  way.tag := x;
  switch hadn[0].kind
    case HA_GRANT_S: way.state := ST_S;
    case HA_GRANT_E: way.state := ST_E;
    case HA_GRANT_M:
      if mshr[m].unique then
        way.state := ST_OWNED_L1D;
      else
        way.state := ST_M;
      end;
  end;
  for c : Cache do
    way.incl[c] := mshr[m].miss[c];
  end;
  way.reserved := false;
  way.data := hadn[0].data;

  for c : Cache do
    if mshr[m].miss[c] then
      if c = L1D & mshr[m].unique then
        PushL1Rsp(L1_GRANT_M, c, x, way.data);
      else
        PushL1Rsp(L1_GRANT_S, c, x, way.data);
      end;
    end;
  end;
  FreeMshr(m);
  PopHaDn();
end;

procedure WbGrantLookup();
var
  x : Line;
  v : VbId;
begin
  x := hadn[0].line;
  v := hadn[0].vb_id;
  assert vb[v].use = VB_EVICT & vb[v].line = x & vb[v].wb_sent & !vb[v].wb_granted
    "WB_GRANT for no waiting victim line";
  vb[v].wb_granted := true;
  PopHaDn();
end;


-- L1 ANSWERS (l1_wb, or l1_req when acknowledgements share it)

procedure TakeAnswer(k : WbKind; c : Cache; x : Line; d : Value);
var found : boolean;
begin
  found := false;
  for b : BiId do
    if !found & bi[b].valid then
      if bi[b].line = x & bi[b].wait[c] then
        found := true;
        if bi[b].put_grant then
          assert k = WB_WB_DATA "PUT_GRANT answered by an acknowledgement";
        else
          assert k != WB_WB_DATA "INV answered by WB_DATA";
        end;
        assert Hit(x) "answer for a line that left its way";
        bi[b].wait[c] := false;
        bi[b].done[c] := true;
        bi[b].with_data[c] := k != WB_ACK;
        if k != WB_ACK then
          if FIXED_WB_WRITE then
            way.data := d;
          else
            capture[c] := d;
          end;
        end;
      end;
    end;
  end;
  if !found then
    error "L1 answer with nothing waiting for it";
  end;
end;


-- L1 RULES

ruleset c : Cache; x : Line do

  rule "L1 sends GET_S"
    !l1[c].pending & l1[c].state[x] = L1_INVALID & l1req_count < L1REQ_DEPTH
  ==>
  begin
    PushL1Req(REQ_GET_S, c, x, 0);
    l1[c].pending := true;
    l1[c].pend_kind := REQ_GET_S;
    l1[c].pend_line := x;
  end;

  rule "L1D sends GET_M"
    c = L1D & !l1[c].pending & l1[c].state[x] != L1_MODIFIED & l1req_count < L1REQ_DEPTH
  ==>
  begin
    PushL1Req(REQ_GET_M, c, x, 0);
    l1[c].pending := true;
    l1[c].pend_kind := REQ_GET_M;
    l1[c].pend_line := x;
  end;

  rule "L1D sends PUT_M"
    c = L1D & !l1[c].pending & l1[c].state[x] = L1_MODIFIED & l1req_count < L1REQ_DEPTH
  ==>
  begin
    PushL1Req(REQ_PUT_M, c, x, 0);
    l1[c].pending := true;
    l1[c].pend_kind := REQ_PUT_M;
    l1[c].pend_line := x;
  end;

  rule "L1I drops a clean line"
    c = L1I & l1[c].state[x] = L1_SHARED
  ==>
  begin
    l1[c].state[x] := L1_INVALID;
    undefine l1[c].data[x];
  end;

end;

function AnswerRoom() : boolean;
begin
  switch l1rsp[0].kind
    case L1_WB_GRANT: return l1wb_count < L1WB_DEPTH;
    case L1_INV:
      if ACKS_ON_L1_WB then
        return l1wb_count < L1WB_DEPTH;
      end;
      return l1req_count < L1REQ_DEPTH;
  end;
  return true;
end;

rule "L1 takes a response"
  l1rsp_count > 0 & AnswerRoom()
==>
var
  c : Cache;
  x : Line;
begin
  c := l1rsp[0].dst;
  x := l1rsp[0].line;
  alias l : l1[c] do
  switch l1rsp[0].kind
    case L1_GRANT_S:
      if !(l.pending & l.pend_kind = REQ_GET_S & l.pend_line = x) then
        error "GRANT_S with no GET_S outstanding";
      end;
      assert l1rsp[0].data = home[x].latest "stale data granted to an L1";
      l.state[x] := L1_SHARED;
      l.data[x] := l1rsp[0].data;
      l.pending := false;
      undefine l.pend_kind;
      undefine l.pend_line;

    case L1_GRANT_M:
      if !(l.pending & l.pend_kind = REQ_GET_M & l.pend_line = x) then
        error "GRANT_M with no GET_M outstanding";
      end;
      assert l1rsp[0].data = home[x].latest "stale data granted to an L1";
      home[x].latest := (home[x].latest + 1) % VALUE_COUNT;
      l.state[x] := L1_MODIFIED;
      l.data[x] := home[x].latest;
      l.pending := false;
      undefine l.pend_kind;
      undefine l.pend_line;

    case L1_WB_GRANT:
      if !(l.pending & l.pend_kind = REQ_PUT_M & l.pend_line = x & l.state[x] = L1_MODIFIED) then
        error "WB_GRANT with no modified line waiting to be written back";
      end;
      PushL1Wb(WB_WB_DATA, c, x, l.data[x]);
      l.state[x] := L1_INVALID;
      undefine l.data[x];
      l.pending := false;
      undefine l.pend_kind;
      undefine l.pend_line;

    case L1_WB_CANCEL:
      if !(l.pending & l.pend_kind = REQ_PUT_M & l.pend_line = x) then
        error "WB_CANCEL with no PUT_M outstanding";
      end;
      if l.state[x] = L1_MODIFIED then
        error "WB_CANCEL while the L1 still holds the line modified";
      end;
      l.pending := false;
      undefine l.pend_kind;
      undefine l.pend_line;

    case L1_INV:
      if l.state[x] = L1_MODIFIED then
        if ACKS_ON_L1_WB then
          PushL1Wb(WB_ACK_DATA, c, x, l.data[x]);
        else
          PushL1Req(REQ_ACK_DATA, c, x, l.data[x]);
        end;
      else
        if ACKS_ON_L1_WB then
          PushL1Wb(WB_ACK, c, x, 0);
        else
          PushL1Req(REQ_ACK, c, x, 0);
        end;
      end;
      l.state[x] := L1_INVALID;
      undefine l.data[x];
  end;
  end;
  PopL1Rsp();
end;


-- SLICE RULES

rule "l1_req enters the bank"
  l1req_count > 0
  & (l1req[0].kind = REQ_ACK | l1req[0].kind = REQ_ACK_DATA
     | exists q : UpSlot do !upq[q].valid end)
==>
var placed : boolean;
begin
  if l1req[0].kind = REQ_ACK then
    TakeAnswer(WB_ACK, l1req[0].src, l1req[0].line, 0);
  elsif l1req[0].kind = REQ_ACK_DATA then
    TakeAnswer(WB_ACK_DATA, l1req[0].src, l1req[0].line, l1req[0].data);
  else
    placed := false;
    for q : UpSlot do
      if !placed & !upq[q].valid then
        placed := true;
        upq[q].valid := true;
        upq[q].kind := l1req[0].kind;
        upq[q].src := l1req[0].src;
        upq[q].line := l1req[0].line;
      end;
    end;
  end;
  PopL1Req();
end;

rule "l1_wb is sunk"
  l1wb_count > 0
==>
begin
  if l1wb[0].kind = WB_ACK then
    TakeAnswer(WB_ACK, l1wb[0].src, l1wb[0].line, 0);
  else
    TakeAnswer(l1wb[0].kind, l1wb[0].src, l1wb[0].line, l1wb[0].data);
  end;
  PopL1Wb();
end;

ruleset q : UpSlot do
  rule "up-class lookup"
    upq[q].valid
  ==>
  begin
    UpLookup(q);
  end;
end;

rule "down-class lookup"
  hadn_count > 0
==>
begin
  switch hadn[0].kind
    case HA_PROBE_INV, HA_PROBE_SHARED: ProbeLookup();
    case HA_WB_GRANT: WbGrantLookup();
  else
    GrantLookup();
  end;
end;

ruleset b : BiId; c : Cache do
  rule "acknowledgement lookup"
    bi[b].valid & bi[b].done[c]
  ==>
  begin
    assert Hit(bi[b].line) "acknowledgement for a line that left its way";
    if bi[b].with_data[c] & !FIXED_WB_WRITE then
      way.data := capture[c];
    end;
    if c = L1D & way.state = ST_OWNED_L1D & !bi[b].with_data[c] & way.incl[L1D] then
      error "the owning L1D answered without its data";
    end;
    way.incl[c] := false;
    if bi[b].with_data[c] & way.state = ST_OWNED_L1D then
      way.state := ST_M;
    end;
    bi[b].done[c] := false;
    undefine bi[b].with_data[c];
    if !(exists d : Cache do bi[b].wait[d] | bi[b].done[d] end) then
      way.lock := false;
      if bi[b].put_grant then
        way.state := ST_M;
      end;
      FreeBi(b);
    end;
  end;
end;

ruleset m : MshrId do
  rule "MSHR sends its read"
    mshr[m].valid & !mshr[m].sent & hareq_credit > 0
  ==>
  begin
    if mshr[m].unique then
      PushHaReq(HA_READ_UNIQUE, mshr[m].line);
    else
      PushHaReq(HA_READ_SHARED, mshr[m].line);
    end;
    hareq[hareq_count - 1].mshr_id := m;
    mshr[m].sent := true;
  end;
end;

ruleset v : VbId do
  rule "victim line sends WRITEBACK"
    vb[v].use = VB_EVICT & !vb[v].wb_sent & hareq_credit > 0
  ==>
  begin
    PushHaReq(HA_WRITEBACK, vb[v].line);
    hareq[hareq_count - 1].vb_id := v;
    vb[v].wb_sent := true;
  end;

  rule "da_rdata fills a victim line"
    vb[v].use != VB_FREE & !vb[v].data_ok
  ==>
  begin
    vb[v].data_ok := true;
  end;

  rule "victim line sends PROBE_DATA"
    vb[v].use != VB_FREE & vb[v].probe_owed & vb[v].data_ok & !vb[v].header_wait
    & harsp_credit > 0
  ==>
  begin
    PushHaRsp(HA_PROBE_DATA, vb[v].line, PROBE_NOT_PRESENT, vb[v].data);
    vb[v].probe_owed := false;
    if vb[v].use = VB_PROBE then
      FreeVb(v);
    end;
  end;

  rule "victim line sends WB_DATA or WB_CANCEL"
    vb[v].use = VB_EVICT & vb[v].wb_granted & vb[v].data_ok & !vb[v].probe_owed
    & harsp_credit > 0
  ==>
  begin
    if vb[v].dirty then
      PushHaRsp(HA_WB_DATA, vb[v].line, PROBE_NOT_PRESENT, vb[v].data);
    else
      PushHaRsp(HA_WB_CANCEL, vb[v].line, PROBE_NOT_PRESENT, 0);
    end;
    FreeVb(v);
  end;
end;

rule "PROBE_ACK leaves"
  header_count > 0 & harsp_credit > 0
==>
begin
  PushHaRsp(HA_PROBE_ACK, headers[0].line, headers[0].result, 0);
  if headers[0].has_vb then
    vb[headers[0].vb_id].header_wait := false;
  end;
  PopHeader();
end;

rule "da_rdata for a probe with no victim line"
  direct.valid
==>
begin
  if harsp_credit = 0 | HeaderQueued(direct.line) then
    error "probe data from da_rdata found no ha_rsp credit and was lost";
  end;
  PushHaRsp(HA_PROBE_DATA, direct.line, PROBE_NOT_PRESENT, direct.data);
  undefine direct;
  direct.valid := false;
end;


-- HOME AGENT RULES

procedure HomeSends(k : DnKind; x : Line);
begin
  assert hadn_count < DN_CREDITS "ha_dn sent without a credit";
  hadn[hadn_count].kind := k;
  hadn[hadn_count].line := x;
  hadn_count := hadn_count + 1;
end;

-- The rest of the system reads or writes a line in one step once the slice
-- has given up what it must, so it keeps no copy of its own.
procedure OtherWrites(x : Line);
begin
  assert !Hit(x) & l1[L1I].state[x] = L1_INVALID & l1[L1D].state[x] = L1_INVALID
    "another cache writes a line that the slice or an L1 still holds";
  home[x].latest := (home[x].latest + 1) % VALUE_COUNT;
  home[x].mem := home[x].latest;
  home[x].dir := DIR_NONE;
end;

procedure HomeFinishesProbe(x : Line);
begin
  if home[x].want_m then
    OtherWrites(x);
  else
    assert home[x].mem = home[x].latest "another cache reads stale data";
    home[x].dir := DIR_SHARED;
  end;
  home[x].busy := HOME_IDLE;
  undefine home[x].want_m;
end;

ruleset x : Line do

  rule "other cache reads an owned line"
    home[x].busy = HOME_IDLE & home[x].dir = DIR_OWNER & hadn_count < DN_CREDITS
  ==>
  begin
    HomeSends(HA_PROBE_SHARED, x);
    home[x].busy := HOME_PROBE;
    home[x].want_m := false;
  end;

  rule "other cache writes a line the slice may hold"
    home[x].busy = HOME_IDLE & home[x].dir != DIR_NONE & hadn_count < DN_CREDITS
  ==>
  begin
    HomeSends(HA_PROBE_INV, x);
    home[x].busy := HOME_PROBE;
    home[x].want_m := true;
  end;

end;

ruleset grant_shared : boolean do
rule "home agent takes ha_req"
  hareq_count > 0 & (grant_shared -> hareq[0].kind = HA_READ_SHARED) & home[hareq[0].line].busy = HOME_IDLE & hadn_count < DN_CREDITS
==>
var x : Line;
begin
  x := hareq[0].line;
  switch hareq[0].kind
    case HA_READ_SHARED, HA_READ_UNIQUE:
      assert home[x].mem = home[x].latest "home agent grants stale data";
      if hareq[0].kind = HA_READ_UNIQUE then
        HomeSends(HA_GRANT_M, x);
        home[x].dir := DIR_OWNER;
      elsif grant_shared then
        HomeSends(HA_GRANT_S, x);
        home[x].dir := DIR_SHARED;
      else
        HomeSends(HA_GRANT_E, x);
        home[x].dir := DIR_OWNER;
      end;
      hadn[hadn_count - 1].mshr_id := hareq[0].mshr_id;
      hadn[hadn_count - 1].data := home[x].mem;
      mshr[hareq[0].mshr_id].granted := true;
    case HA_WRITEBACK:
      HomeSends(HA_WB_GRANT, x);
      hadn[hadn_count - 1].vb_id := hareq[0].vb_id;
      home[x].busy := HOME_WB;
  end;
  PopHaReq();
end;
end;

rule "home agent takes ha_rsp"
  harsp_count > 0
==>
var x : Line;
begin
  x := harsp[0].line;
  switch harsp[0].kind
    case HA_PROBE_ACK:
      if home[x].busy != HOME_PROBE then
        error "PROBE_ACK with no probe outstanding";
      end;
      if harsp[0].result = PROBE_DATA_FOLLOWS then
        home[x].busy := HOME_PROBE_DATA;
      else
        assert home[x].mem = home[x].latest "probe answered clean over newer data";
        HomeFinishesProbe(x);
      end;
    case HA_PROBE_DATA:
      if home[x].busy != HOME_PROBE_DATA then
        error "PROBE_DATA with no data expected";
      end;
      assert harsp[0].data = home[x].latest "probe returned stale data";
      home[x].mem := harsp[0].data;
      HomeFinishesProbe(x);
    case HA_WB_DATA:
      if home[x].busy != HOME_WB then
        error "WB_DATA with no WB_GRANT outstanding";
      end;
      assert harsp[0].data = home[x].latest "writeback of stale data";
      home[x].mem := harsp[0].data;
      home[x].dir := DIR_NONE;
      home[x].busy := HOME_IDLE;
    case HA_WB_CANCEL:
      if home[x].busy != HOME_WB then
        error "WB_CANCEL with no WB_GRANT outstanding";
      end;
      assert home[x].mem = home[x].latest "writeback cancelled over newer data";
      home[x].dir := DIR_NONE;
      home[x].busy := HOME_IDLE;
  end;
  PopHaRsp();
end;


-- START

startstate
begin
  for c : Cache do
    for x : Line do
      l1[c].state[x] := L1_INVALID;
      undefine l1[c].data[x];
    end;
    l1[c].pending := false;
    undefine l1[c].pend_kind;
    undefine l1[c].pend_line;
    undefine capture[c];
  end;

  undefine l1req;
  l1req_count := 0;
  undefine l1rsp;
  l1rsp_count := 0;
  undefine l1wb;
  l1wb_count := 0;

  undefine way;
  way.reserved := false;
  InvalidateWay();

  for q : UpSlot do
    FreeUp(q);
  end;
  for m : MshrId do
    FreeMshr(m);
  end;
  for v : VbId do
    FreeVb(v);
  end;
  for b : BiId do
    FreeBi(b);
  end;
  undefine headers;
  header_count := 0;
  undefine direct;
  direct.valid := false;

  undefine hadn;
  hadn_count := 0;
  undefine hareq;
  hareq_count := 0;
  hareq_credit := HAREQ_CREDITS;
  undefine harsp;
  harsp_count := 0;
  harsp_credit := HARSP_CREDITS;

  for x : Line do
    home[x].mem := 0;
    home[x].latest := 0;
    home[x].dir := DIR_NONE;
    home[x].busy := HOME_IDLE;
    undefine home[x].want_m;
  end;
end;


-- PROPERTIES

invariant "single writer, multiple readers"
  forall x : Line do
    l1[L1D].state[x] = L1_MODIFIED -> l1[L1I].state[x] = L1_INVALID
  end;

invariant "every L1 copy is in the slice with its inclusion bit"
  forall c : Cache do forall x : Line do
    l1[c].state[x] != L1_INVALID -> (Hit(x) & way.incl[c])
  end end;

invariant "every copy holds the last written value"
  forall x : Line do
    (l1[L1I].state[x] != L1_INVALID -> l1[L1I].data[x] = home[x].latest)
    & (l1[L1D].state[x] != L1_INVALID -> l1[L1D].data[x] = home[x].latest)
    & ((Hit(x) & way.state != ST_OWNED_L1D) -> way.data = home[x].latest)
  end;

-- With one way, two live MSHRs always share a line or a way.
invariant "one MSHR a line and one miss a way"
  forall m : MshrId do forall n : MshrId do
    m != n -> !(mshr[m].valid & mshr[n].valid)
  end end;

liveness "every L1 request is answered"
  !l1[L1I].pending & !l1[L1D].pending;
