  // L1 AGENTS
  localparam int L1I = 0;
  localparam int L1D = 1;
  localparam byte L1_INVALID = 0;
  localparam byte L1_SHARED = 1;
  localparam byte L1_MODIFIED = 2;

  typedef struct {
    bit          active;
    bit          accepted;
    bit [1:0]    op;
    logic [39:0] line;
    bit          granted;
    int          deliveries;
    bit          killed;
    longint      accept_cycle;
  } txn_t;

  typedef struct {
    bit [1:0]    op;
    bit          source;
    bit [7:0]    txn;
    logic [39:0] line;
  } l1_req_t;

  typedef struct {
    bit [1:0]     kind;
    bit           source;
    logic [39:0]  line;
    logic [511:0] data;
  } l1_wb_t;

  txn_t txns [2][256];
  int txn_next [2] = '{0, 0};
  l1_req_t req_queue [$];
  l1_wb_t wb_queue [$];
  int wb_beat = 0;

  byte l1_state [logic [40:0]];
  bit l1_granted [logic [40:0]];      // since the last INV
  longint l1_recent [logic [40:0]];   // last completed read
  logic [511:0] l1d_value [logic [39:0]];

  // Link controls set by the tests
  bit rsp_stalls = 0;
  int rsp_stall_left = 0;
  bit wb_hold = 0;
  int wb_pass = -1;                  // messages still let through, or -1 for no limit
  bit wb_release_armed = 0;          // release on the next READ_TO_SLICE
  longint wb_release_cycle = 0;
  int inv_seen [2] = '{0, 0};
  int wb_gap_percent = 0;
  bit l1d_writes = 1;
  bit rerequest [logic [40:0]];      // ask for the line again once its INV is answered
  int rerequest_delay = 0;           // cycles from the answer's last transfer to the request

  // Statistics
  longint l1_grants_seen = 0;
  longint request_latency_max = 0;
  longint request_latency_last = 0;

  function automatic byte state_of(int source, logic [39:0] line);
    logic [40:0] key = {1'(source), line};
    return l1_state.exists(key) ? l1_state[key] : L1_INVALID;
  endfunction

  function automatic int pending_of(int source, logic [39:0] line);
    int count = 0;
    for (int t = 0; t < 256; t++)
      if (txns[source][t].active && txns[source][t].line == line)
        count++;
    return count;
  endfunction

  function automatic int outstanding(int source);
    int count = 0;
    for (int t = 0; t < 256; t++)
      if (txns[source][t].active)
        count++;
    return count;
  endfunction

  function automatic int l1_send(int source, bit [1:0] op, logic [39:0] line);
    l1_req_t request;
    int txn = txn_next[source];
    txn_next[source] = (txn + 1) % 256;
    trace(line, $sformatf("L1%s sends op %0d txn %0d", source ? "D" : "I", op, txn));
    if (txns[source][txn].active)
      fail("bench reused an open transaction id");
    txns[source][txn] = '{active: 1, accepted: 0, op: op, line: line, granted: 0, deliveries: 0, killed: 0, accept_cycle: 0};
    request.op = op;
    request.source = 1'(source);
    request.txn = 8'(txn);
    request.line = line;
    req_queue.push_back(request);
    return txn;
  endfunction

  function automatic void l1_drop(int source, logic [39:0] line);
    logic [40:0] key = {1'(source), line};
    if (state_of(source, line) == L1_SHARED)
      l1_state[key] = L1_INVALID;
  endfunction

  // COMPLETION
  function automatic void l1_complete(int source, int txn);
    logic [39:0] line = txns[source][txn].line;
    logic [40:0] key = {1'(source), line};
    bit [1:0] op = txns[source][txn].op;
    txns[source][txn].active = 0;
    l1_recent[key] = cycle;
    trace(line, $sformatf("L1%s completes txn %0d%s", source ? "D" : "I", txn, txns[source][txn].killed ? " (killed)" : ""));
    if (op == L1_PUT_M || txns[source][txn].killed)
      return;
    if (!ha_holds(line))
      fail($sformatf("L1%s completed a read of line %s that the home agent has not granted to the slice",
                     source ? "D" : "I", hex_line(line)));
    if (op == L1_GET_M) begin
      if (state_of(L1I, line) != L1_INVALID)
        fail($sformatf("L1D was granted ownership of line %s while L1I still holds it", hex_line(line)));
      if (!ha_holds_exclusive(line))
        fail($sformatf("L1D was granted ownership of line %s that the slice holds only shared", hex_line(line)));
      l1_state[key] = L1_MODIFIED;
      l1d_value[line] = l1d_writes ? new_value(line) : golden_of(line);
    end
    else begin
      if (source == L1I && state_of(L1D, line) == L1_MODIFIED)
        fail($sformatf("L1I read line %s while L1D holds it modified", hex_line(line)));
      if (state_of(source, line) != L1_MODIFIED)
        l1_state[key] = L1_SHARED;
    end
  endfunction

  // DATA FROM THE ARRAYS
  function automatic void l1_deliver(int source, logic [39:0] line, logic [511:0] data);
    logic [40:0] key = {1'(source), line};
    bit waiting = 0;
    logic [511:0] expected = golden_of(line);
    if (data !== expected)
      fail($sformatf("L1%s received stale data for line %s (version %0d, last written %0d)",
                     source ? "D" : "I", hex_line(line), data[127:96], expected[127:96]));
    for (int t = 0; t < 256; t++)
      if (txns[source][t].active && txns[source][t].accepted && txns[source][t].op != L1_PUT_M
          && txns[source][t].line == line) begin
        waiting = 1;
        if (txns[source][t].deliveries == 0) begin
          request_latency_last = cycle - txns[source][t].accept_cycle;
          if (request_latency_last > request_latency_max)
            request_latency_max = request_latency_last;
        end
        txns[source][t].deliveries++;
        if (txns[source][t].granted)
          l1_complete(source, t);
      end
    if (!waiting && !(l1_recent.exists(key) && cycle - l1_recent[key] < 64))
      fail($sformatf("data for line %s delivered to L1%s, which has no request for it",
                     hex_line(line), source ? "D" : "I"));
  endfunction

  // L1 RESPONSE LINK
  function automatic void l1_response(logic [79:0] message);
    bit [2:0] op = message[L1RSP_OP +: 3];
    int source = int'(message[L1RSP_DST]);
    int txn = int'(message[L1RSP_TXN +: 8]);
    logic [39:0] line = message[L1RSP_LINE +: 40];
    logic [40:0] key = {1'(source), line};
    string who = source ? "L1D" : "L1I";
    trace(line, $sformatf("l1_rsp op %0d to %s txn %0d", op, who, txn));
    if (message[79:52] != 0)
      fail($sformatf("l1_rsp reserved bits set: %h", message));
    case (op)
      L1_GRANT_S, L1_GRANT_M: begin
        l1_grants_seen++;
        if (!txns[source][txn].active || !txns[source][txn].accepted || txns[source][txn].granted
            || txns[source][txn].line != line || txns[source][txn].op == L1_PUT_M) begin
          fail($sformatf("%s got a grant for transaction %0d, line %s, that it is not waiting for", who, txn, hex_line(line)));
          return;
        end
        if ((op == L1_GRANT_M) != (txns[source][txn].op == L1_GET_M))
          fail($sformatf("%s got %s for a %s of line %s", who, op == L1_GRANT_M ? "GRANT_M" : "GRANT_S",
                         txns[source][txn].op == L1_GET_M ? "GET_M" : "GET_S", hex_line(line)));
        txns[source][txn].granted = 1;
        l1_granted[key] = 1;
        if (txns[source][txn].deliveries > 0)
          l1_complete(source, txn);
      end
      L1_WB_GRANT, L1_WB_CANCEL: begin
        if (source != L1D || !txns[source][txn].active || txns[source][txn].op != L1_PUT_M
            || txns[source][txn].line != line || !txns[source][txn].accepted) begin
          fail($sformatf("%s got a write-back answer for transaction %0d, line %s, that it is not waiting for",
                         who, txn, hex_line(line)));
          return;
        end
        if (op == L1_WB_GRANT) begin
          if (state_of(L1D, line) != L1_MODIFIED)
            fail($sformatf("WB_GRANT for line %s, which L1D already gave up to an INV", hex_line(line)));
          else
            wb_queue.push_back('{kind: WB_WB_DATA, source: 1'(L1D), line: line, data: l1d_value[line]});
          l1_state[key] = L1_INVALID;
        end
        else if (state_of(L1D, line) == L1_MODIFIED)
          fail($sformatf("WB_CANCEL for line %s, which L1D still holds modified", hex_line(line)));
        l1_complete(source, txn);
      end
      L1_INV: begin
        inv_seen[source]++;
        if (txn != 0)
          fail($sformatf("INV with a nonzero transaction id %0d", txn));
        if (!(l1_granted.exists(key) && l1_granted[key]))
          fail($sformatf("INV to %s for line %s, not granted to it since its last INV", who, hex_line(line)));
        l1_granted[key] = 0;
        if (source == L1D && state_of(L1D, line) == L1_MODIFIED)
          wb_queue.push_back('{kind: WB_ACK_DATA, source: 1'(L1D), line: line, data: l1d_value[line]});
        else
          wb_queue.push_back('{kind: WB_ACK, source: 1'(source), line: line, data: '0});
        l1_state[key] = L1_INVALID;
        for (int t = 0; t < 256; t++)
          if (txns[source][t].active && txns[source][t].granted && txns[source][t].line == line)
            txns[source][t].killed = 1;
      end
      default:
        fail($sformatf("l1_rsp opcode %0d is not defined", op));
    endcase
  endfunction

  // L1I asks again with GET_S, L1D with GET_M
  typedef struct {
    int          source;
    logic [39:0] line;
    longint      due;
  } rerequest_t;

  rerequest_t rerequests [$];

  function automatic void l1_rerequest(int source, logic [39:0] line);
    logic [40:0] key = {1'(source), line};
    if (rerequest.exists(key) && rerequest[key])
      rerequests.push_back('{source: source, line: line, due: cycle + rerequest_delay});
  endfunction

  function automatic void l1_rerequest_due();
    while (rerequests.size() > 0 && cycle >= rerequests[0].due) begin
      rerequest_t next = rerequests.pop_front();
      if (pending_of(next.source, next.line) == 0)
        void'(l1_send(next.source, next.source == L1D ? L1_GET_M : L1_GET_S, next.line));
    end
  endfunction

  function automatic void l1_clear();
    foreach (txns[source, t])
      txns[source][t].active = 0;
    foreach (req_queue[i])
      txns[req_queue[i].source][req_queue[i].txn] = '{active: 1, accepted: 0, op: req_queue[i].op, line: req_queue[i].line,
                                                        granted: 0, deliveries: 0, killed: 0, accept_cycle: 0};
    wb_queue.delete();
    wb_beat = 0;
    rerequests.delete();
    l1_state.delete();
    l1_granted.delete();
    l1_recent.delete();
    l1d_value.delete();
  endfunction

  function automatic bit l1_idle();
    return req_queue.size() == 0 && wb_queue.size() == 0 && outstanding(L1I) == 0 && outstanding(L1D) == 0;
  endfunction
