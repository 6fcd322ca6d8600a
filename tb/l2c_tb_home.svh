  // HOME AGENT MODEL
  localparam byte DIR_I = 0;
  localparam byte DIR_S = 1;
  localparam byte DIR_E = 2;
  localparam byte DIR_M = 3;

  typedef struct {
    bit          active;
    bit [1:0]    kind;
    logic [39:0] line;
    longint      arrival;
    longint      grant_at;
    bit          granted;
  } ha_read_t;

  typedef struct {
    bit           active;
    logic [39:0]  line;
    longint       arrival;
    longint       grant_at;
    bit           granted;
    int           beats;
    logic [511:0] data;
    bit           probe_took;
  } ha_wb_t;

  typedef struct {
    bit           active;
    bit [2:0]     kind;
    logic [39:0]  line;
    longint       sent;
    bit           acked;
    bit [1:0]     result;
    int           beats;
    logic [511:0] data;
    bit           after_writeback;  // data comes with a granted writeback
  } ha_probe_t;

  typedef struct {
    bit [2:0]    kind;
    bit [7:0]    id;
    logic [39:0] line;
  } dn_msg_t;

  typedef struct {
    int           id;
    logic [39:0]  line;
    logic [511:0] data;
    longint       read_arrival;
  } fill_t;

  ha_read_t ha_reads [256];
  ha_wb_t ha_wbs [VB_LINES];
  ha_probe_t ha_probes [256];
  longint probe_ack_cycle [256];
  bit probe_took_ungranted [VB_LINES];   // a probe took the data before WB_GRANT was sent
  byte ha_directory [logic [39:0]];
  bit ha_probing [logic [39:0]];
  dn_msg_t dn_queue [$];
  fill_t fills [$];
  int probe_next = 0;

  // Credits
  int dn_credits = 0;
  int req_credits_slice = 0;
  int rsp_credits_slice = 0;
  int req_credits_to_give = 0;
  int rsp_credits_to_give = 0;
  longint rsp_credit_hold_until = 0;
  bit rsp_credit_hold_next = 0;
  int req_credits_initial = 8;
  int rsp_credits_initial = 8;

  // Policy set by the tests
  int grant_delay_max = 6;
  bit grant_hold = 0;
  bit wb_grant_hold = 0;
  int wb_grant_delay_max = 6;
  bit other_core_writes = 1;
  int grant_policy = 0;        // 0 random, 1 S or E, 2 E, 3 S or M
  bit [2:0] forced_grant = 0;  // kind of every grant if nonzero

  // Statistics
  longint probe_acks_seen = 0;
  longint probe_latency_max = 0;
  longint probe_latency_last = 0;
  longint probe_data_latency_max = 0;
  int reads_seen = 0;
  int writebacks_seen = 0;
  int reads_outstanding_max = 0;

  function automatic byte directory_of(logic [39:0] line);
    return ha_directory.exists(line) ? ha_directory[line] : DIR_I;
  endfunction

  function automatic bit ha_holds(logic [39:0] line);
    return directory_of(line) != DIR_I;
  endfunction

  function automatic bit ha_holds_exclusive(logic [39:0] line);
    return directory_of(line) == DIR_E || directory_of(line) == DIR_M;
  endfunction

  function automatic bit wb_active_for(logic [39:0] line);
    foreach (ha_wbs[i])
      if (ha_wbs[i].active && ha_wbs[i].line == line)
        return 1;
    return 0;
  endfunction

  function automatic bit granted_writeback_of(logic [39:0] line);
    foreach (ha_wbs[i])
      if (ha_wbs[i].active && ha_wbs[i].granted && ha_wbs[i].line == line)
        return 1;
    return 0;
  endfunction

  function automatic bit read_active_for(logic [39:0] line);
    foreach (ha_reads[i])
      if (ha_reads[i].active && ha_reads[i].line == line)
        return 1;
    return 0;
  endfunction

  function automatic bit fill_pending_for(logic [39:0] line);
    foreach (fills[i])
      if (fills[i].line == line)
        return 1;
    return 0;
  endfunction

  function automatic int reads_active();
    int count = 0;
    foreach (ha_reads[i])
      if (ha_reads[i].active)
        count++;
    return count;
  endfunction

  function automatic int wbs_active();
    int count = 0;
    foreach (ha_wbs[i])
      if (ha_wbs[i].active)
        count++;
    return count;
  endfunction

  function automatic int probes_active();
    int count = 0;
    foreach (ha_probes[i])
      if (ha_probes[i].active)
        count++;
    return count;
  endfunction

  // Probe id, or -1 if the line has one open
  function automatic int ha_probe(bit [2:0] kind, logic [39:0] line);
    int id = probe_next;
    if ((ha_probing.exists(line) && ha_probing[line]) || ha_probes[id].active)
      return -1;
    probe_next = (id + 1) % 256;
    ha_probes[id] = '{active: 1, kind: kind, line: line, sent: 0, acked: 0, result: 0, beats: 0, data: '0, after_writeback: 0};
    ha_probing[line] = 1;
    dn_queue.push_back('{kind: kind, id: 8'(id), line: line});
    return id;
  endfunction

  function automatic bit [2:0] grant_kind(bit [1:0] read_kind);
    if (forced_grant != 0)
      return forced_grant;
    case (grant_policy)
      1: return read_kind == HA_READ_UNIQUE ? HA_GRANT_E : HA_GRANT_S;
      2: return HA_GRANT_E;
      3: return read_kind == HA_READ_UNIQUE ? HA_GRANT_M : HA_GRANT_S;
      default:
        if (read_kind == HA_READ_UNIQUE)
          return chance(25) ? HA_GRANT_M : HA_GRANT_E;
        else
          return chance(50) ? HA_GRANT_E : HA_GRANT_S;
    endcase
  endfunction

  // UPWARD REQUESTS
  function automatic void ha_request(logic [63:0] message);
    bit [1:0] kind = message[HAREQ_KIND +: 2];
    int id = int'(message[HAREQ_ID +: 8]);
    logic [39:0] line = message[HAREQ_LINE +: 40];
    trace(line, $sformatf("ha_req kind %0d id %0d", kind, id));
    if (message[63:50] != 0)
      fail($sformatf("ha_req reserved bits set: %h", message));
    if (req_credits_slice <= 0)
      fail("ha_req sent without a credit");
    req_credits_slice--;
    req_credits_to_give++;
    case (kind)
      HA_READ_SHARED, HA_READ_UNIQUE: begin
        reads_seen++;
        if (id >= mshr_count)
          fail($sformatf("read with MSHR id %0d, beyond MSHR_COUNT %0d", id, mshr_count));
        else if (ha_reads[id].active)
          fail($sformatf("read with MSHR id %0d, which is still waiting for its grant", id));
        if (read_active_for(line) || fill_pending_for(line))
          fail($sformatf("second read for line %s while one is outstanding", hex_line(line)));
        if (reads_active() >= mshr_count)
          fail($sformatf("read for line %s with %0d reads outstanding already", hex_line(line), reads_active()));
        if (kind == HA_READ_UNIQUE ? pending_get(L1D, line, L1_GET_M) == 0
                                   : pending_get(L1I, line, L1_GET_S) + pending_get(L1D, line, L1_GET_S) == 0)
          fail($sformatf("%s for line %s, which no L1 request asks for", kind == HA_READ_UNIQUE ? "READ_UNIQUE" : "READ_SHARED",
                         hex_line(line)));
        ha_reads[id] = '{active: 1, kind: kind, line: line, arrival: cycle,
                         grant_at: cycle + random_below(grant_delay_max + 1), granted: 0};
        if (reads_active() + fills.size() > reads_outstanding_max)
          reads_outstanding_max = reads_active() + fills.size();
      end
      HA_WRITEBACK: begin
        writebacks_seen++;
        if (id >= VB_LINES) begin
          fail($sformatf("WRITEBACK with victim-buffer index %0d", id));
          return;
        end
        if (ha_wbs[id].active)
          fail($sformatf("WRITEBACK with victim-buffer index %0d, which is still in use", id));
        if (wb_active_for(line))
          fail($sformatf("second WRITEBACK for line %s", hex_line(line)));
        if (!ha_holds_exclusive(line))
          fail($sformatf("WRITEBACK of line %s, which the slice does not own", hex_line(line)));
        probe_took_ungranted[id] = 0;
        ha_wbs[id] = '{active: 1, line: line, arrival: cycle, grant_at: cycle + random_below(wb_grant_delay_max + 1),
                       granted: 0, beats: 0, data: '0, probe_took: 0};
      end
      default:
        fail($sformatf("ha_req kind %0d is not defined", kind));
    endcase
  endfunction

  function automatic int pending_get(int source, logic [39:0] line, bit [1:0] op);
    int count = 0;
    for (int t = 0; t < 256; t++)
      if (txns[source][t].active && txns[source][t].accepted && txns[source][t].line == line && txns[source][t].op == op)
        count++;
    return count;
  endfunction

  // RESPONSES
  function automatic void probe_finished(int id);
    logic [39:0] line = ha_probes[id].line;
    if (ha_probes[id].kind == HA_PROBE_INV) begin
      if (state_of(L1I, line) != L1_INVALID || state_of(L1D, line) != L1_INVALID)
        fail($sformatf("PROBE_INV of line %s answered while an L1 still holds it", hex_line(line)));
      ha_directory[line] = DIR_I;
      if (other_core_writes && !read_active_for(line) && !wb_active_for(line) && chance(50)) begin
        memory[line] = new_value(line);
        trace(line, $sformatf("another core writes version %0d", version_count));
      end
    end
    else begin
      if (state_of(L1D, line) == L1_MODIFIED)
        fail($sformatf("PROBE_SHARED of line %s answered while L1D holds it modified", hex_line(line)));
      ha_directory[line] = ha_probes[id].result == PROBE_NOT_PRESENT ? DIR_I : DIR_S;
    end
    ha_probes[id].active = 0;
    ha_probing[line] = 0;
  endfunction

  function automatic void ha_response(logic [143:0] message);
    bit [1:0] kind = message[HARSP_KIND +: 2];
    int beat = int'(message[HARSP_BEAT +: 2]);
    int id = int'(message[HARSP_ID +: 8]);
    logic [127:0] payload = message[127:0];
    if (message[143:140] != 0)
      fail($sformatf("ha_rsp reserved bits set: %h", message[143:128]));
    if (rsp_credits_slice <= 0)
      fail("ha_rsp sent without a credit");
    rsp_credits_slice--;
    if (rsp_credit_hold_next) begin
      rsp_credit_hold_next = 0;
      rsp_credit_hold_until = cycle + 10;
    end
    rsp_credits_to_give++;
    if (kind == HA_WB_DATA || kind == HA_WB_CANCEL)
      trace(ha_wbs[id % VB_LINES].line, $sformatf("ha_rsp kind %0d id %0d beat %0d", kind, id, beat));
    case (kind)
      HA_PROBE_ACK: begin
        logic [39:0] line = payload[41:2];
        bit [1:0] result = payload[1:0];
        trace(line, $sformatf("PROBE_ACK id %0d result %0d", id, result));
        probe_acks_seen++;
        probe_ack_cycle[id] = cycle;
        if (!ha_probes[id].active || ha_probes[id].acked) begin
          fail($sformatf("PROBE_ACK with id %0d, which has no probe waiting", id));
          return;
        end
        if (line != ha_probes[id].line)
          fail($sformatf("PROBE_ACK %0d names line %s for a probe of %s", id, hex_line(line), hex_line(ha_probes[id].line)));
        if (beat != 0 || payload[127:42] != 0)
          fail($sformatf("PROBE_ACK %0d has beat %0d or reserved payload bits set", id, beat));
        probe_latency_last = cycle - ha_probes[id].sent;
        if (probe_latency_last > probe_latency_max)
          probe_latency_max = probe_latency_last;
        ha_probes[id].acked = 1;
        ha_probes[id].result = result;
        if (result == 2'd3)
          fail($sformatf("PROBE_ACK %0d with result 3", id));
        else if (result == PROBE_DATA_FOLLOWS) begin
          if (!ha_holds_exclusive(line) && !wb_active_for(line))
            fail($sformatf("PROBE_ACK with data for line %s, which the slice does not own", hex_line(line)));
          foreach (ha_wbs[i])
            if (ha_wbs[i].active && ha_wbs[i].line == line) begin
              ha_wbs[i].probe_took = 1;
              probe_took_ungranted[i] = !ha_wbs[i].granted;
            end
        end
        else if (granted_writeback_of(line))
          // The writeback was granted ahead of the probe, so its beats carry the data.
          ha_probes[id].after_writeback = 1;
        else begin
          if (memory_of(line) !== golden_of(line))
            fail($sformatf("probe of line %s answered without data while the only up-to-date copy is in the slice",
                           hex_line(line)));
          if (result == PROBE_CLEAN && !ha_holds(line))
            fail($sformatf("probe of line %s answered present, but the line was never granted", hex_line(line)));
          probe_finished(id);
        end
      end
      HA_PROBE_DATA: begin
        if (!ha_probes[id].active || !ha_probes[id].acked || ha_probes[id].result != PROBE_DATA_FOLLOWS) begin
          fail($sformatf("PROBE_DATA with id %0d, which has no acknowledged probe with data", id));
          return;
        end
        if (beat != ha_probes[id].beats)
          fail($sformatf("PROBE_DATA %0d beat %0d out of order", id, beat));
        ha_probes[id].data[128*beat +: 128] = payload;
        ha_probes[id].beats++;
        if (ha_probes[id].beats == 4) begin
          logic [39:0] line = ha_probes[id].line;
          if (cycle - ha_probes[id].sent > probe_data_latency_max)
            probe_data_latency_max = cycle - ha_probes[id].sent;
          if (ha_probes[id].data !== golden_of(line))
            fail($sformatf("PROBE_DATA of line %s is not the last value written (beat 0 carries line %s, version %0d)",
                           hex_line(line), hex_line(ha_probes[id].data[79:40]), ha_probes[id].data[127:96]));
          memory[line] = ha_probes[id].data;
          foreach (ha_wbs[i])
            if (ha_wbs[i].active && ha_wbs[i].line == line)
              ha_wbs[i].probe_took = 1;
          probe_finished(id);
        end
      end
      HA_WB_DATA: begin
        if (id >= VB_LINES || !ha_wbs[id].active || !ha_wbs[id].granted) begin
          fail($sformatf("WB_DATA with index %0d, which has no granted writeback", id));
          return;
        end
        if (beat != ha_wbs[id].beats)
          fail($sformatf("WB_DATA %0d beat %0d out of order", id, beat));
        // A probe that took the line's data leaves it clean, so the grant must be answered WB_CANCEL.
        if (beat == 0 && ha_wbs[id].probe_took && probe_took_ungranted[id])
          fail($sformatf("WB_DATA for line %s after a probe took its data", hex_line(ha_wbs[id].line)));
        ha_wbs[id].data[128*beat +: 128] = payload;
        ha_wbs[id].beats++;
        if (ha_wbs[id].beats == 4) begin
          logic [39:0] line = ha_wbs[id].line;
          if (ha_wbs[id].data !== golden_of(line))
            fail($sformatf("WB_DATA of line %s is not the last value written", hex_line(line)));
          memory[line] = ha_wbs[id].data;
          if (!read_active_for(line))
            ha_directory[line] = DIR_I;
          ha_wbs[id].active = 0;
          foreach (ha_probes[i])
            if (ha_probes[i].active && ha_probes[i].after_writeback && ha_probes[i].line == line)
              probe_finished(i);
        end
      end
      HA_WB_CANCEL: begin
        if (id >= VB_LINES || !ha_wbs[id].active || !ha_wbs[id].granted || ha_wbs[id].beats != 0) begin
          fail($sformatf("WB_CANCEL with index %0d, which has no granted writeback", id));
          return;
        end
        if (!ha_wbs[id].probe_took)
          fail($sformatf("WB_CANCEL for line %s, whose data no probe took", hex_line(ha_wbs[id].line)));
        ha_wbs[id].active = 0;
      end
    endcase
  endfunction

  // DOWN CHANNEL SCHEDULING
  function automatic void ha_schedule();
    foreach (ha_reads[id])
      if (ha_reads[id].active && !ha_reads[id].granted && !grant_hold && cycle >= ha_reads[id].grant_at) begin
        logic [39:0] line = ha_reads[id].line;
        if (!(ha_probing.exists(line) && ha_probing[line]) && !wb_active_for(line)) begin
          bit [2:0] kind = grant_kind(ha_reads[id].kind);
          if (memory_of(line) !== golden_of(line))
            fail($sformatf("line %s read again by the slice while its last value was never written back", hex_line(line)));
          if (ha_reads[id].kind == HA_READ_UNIQUE && kind == HA_GRANT_S)
            kind = HA_GRANT_E;
          ha_reads[id].granted = 1;
          ha_reads[id].active = 0;
          ha_directory[line] = kind == HA_GRANT_S ? DIR_S : kind == HA_GRANT_E ? DIR_E : DIR_M;
          fills.push_back('{id: id, line: line, data: memory_of(line), read_arrival: ha_reads[id].arrival});
          dn_queue.push_back('{kind: kind, id: 8'(id), line: line});
        end
      end
    foreach (ha_wbs[id])
      if (ha_wbs[id].active && !ha_wbs[id].granted && !wb_grant_hold && cycle >= ha_wbs[id].grant_at) begin
        ha_wbs[id].granted = 1;
        dn_queue.push_back('{kind: HA_WB_GRANT, id: 8'(id), line: ha_wbs[id].line});
      end
  endfunction

  function automatic void ha_clear();
    foreach (ha_reads[i])
      ha_reads[i].active = 0;
    foreach (ha_wbs[i])
      ha_wbs[i].active = 0;
    foreach (ha_probes[i])
      ha_probes[i].active = 0;
    ha_directory.delete();
    ha_probing.delete();
    dn_queue.delete();
    fills.delete();
    dn_credits = 0;
    req_credits_slice = 0;
    rsp_credits_slice = 0;
    req_credits_to_give = 0;
    rsp_credits_to_give = 0;
    rsp_credit_hold_until = 0;
    // Dirty lines are lost
    foreach (golden[line])
      golden[line] = memory_of(line);
  endfunction

  function automatic bit ha_idle();
    return reads_active() == 0 && wbs_active() == 0 && probes_active() == 0 && dn_queue.size() == 0;
  endfunction
