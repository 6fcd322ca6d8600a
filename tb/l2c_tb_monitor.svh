  // CYCLE MONITOR AND DRIVERS
  int req_gap_percent = 0;
  bit check_first_access = 0;
  longint release_cycle = -100;
  longint credit_start_cycle = 0;
  longint transfers_in_reset = 0;
  longint last_progress_cycle = 0;
  longint req_stall_cycles = 0;

  initial begin
    l1_req_valid = 1'b0;
    l1_req_data = '0;
    l1_rsp_ready = 1'b0;
    l1_wb_valid = 1'b0;
    l1_wb_data = '0;
    l1_wb_info = '0;
    ha_dn_valid = 1'b0;
    ha_dn_data = '0;
    ha_req_credit = 1'b0;
    ha_rsp_credit = 1'b0;
    da_rdata_valid = 1'b0;
    da_rdata = '0;
  end

  function automatic logic [79:0] pack_request(l1_req_t request);
    logic [79:0] data = '0;
    data[L1REQ_OP +: 2] = request.op;
    data[L1REQ_SRC] = request.source;
    data[L1REQ_TXN +: 8] = request.txn;
    data[L1REQ_LINE +: 40] = request.line;
    return data;
  endfunction

  // Core ports in reset
  function automatic void check_reset_quiet();
    string seen = "";
    if (l1_req_ready)
      seen = {seen, " l1_req_ready"};
    if (l1_wb_ready)
      seen = {seen, " l1_wb_ready"};
    if (l1_rsp_valid)
      seen = {seen, " l1_rsp_valid"};
    if (ha_req_valid)
      seen = {seen, " ha_req_valid"};
    if (ha_rsp_valid)
      seen = {seen, " ha_rsp_valid"};
    if (da_cmd_valid != 0)
      seen = {seen, " da_cmd_valid"};
    if (ha_dn_credit)
      seen = {seen, " ha_dn_credit"};
    if (seen != "") begin
      transfers_in_reset++;
      fail({"high during the clk reset:", seen});
    end
  endfunction

  function automatic void clear_after_reset();
    l1_clear();
    ha_clear();
    array_clear();
    credit_start_cycle = cycle + 2;
    req_credits_to_give = req_credits_initial;
    rsp_credits_to_give = rsp_credits_initial;
  endfunction

  always @(posedge clk) begin
    bit ignore;
    bit release_edge;
    cycle++;
    ignore = !rst_n || !rst_sync2;
    release_edge = rst_n && rst_sync1 && !rst_sync2;

    if (!rst_sync2)
      check_reset_quiet();

    if (check_first_access && cycle == release_cycle + 1) begin
      check_first_access = 0;
      if (!l1_req_valid)
        fail("bench had no request waiting at the end of the reset");
      else if (!l1_req_ready)
        fail("l1_req did not accept a transfer in the first cycle after the reset");
      if (!l1_wb_ready)
        fail("l1_wb_ready low in the first cycle after the reset");
    end

    // L1 REQUEST ACCEPTED
    if (l1_req_valid && !l1_req_ready)
      req_stall_cycles++;
    if (l1_req_valid && l1_req_ready && req_queue.size() > 0) begin
      automatic l1_req_t head = req_queue.pop_front();
      if (!ignore) begin
        trace(head.line, $sformatf("l1_req txn %0d accepted", head.txn));
        txns[head.source][head.txn].accepted = 1;
        txns[head.source][head.txn].accept_cycle = cycle;
      end
    end

    if (!ignore) begin
      // SLICE OUTPUTS
      if (l1_rsp_valid && l1_rsp_ready) begin
        serial_observe_l1(l1_rsp_data);
        l1_response(l1_rsp_data);
        last_progress_cycle = cycle;
      end
      for (int bank = 0; bank < BANKS; bank++)
        if (da_cmd_valid[bank]) begin
          serial_observe_command(bank, da_cmd_data[32*bank +: 32]);
          array_command(bank, da_cmd_data[32*bank +: 32]);
        end
      array_check_unwritten();
      if (ha_req_valid) begin
        serial_observe_request(ha_req_data);
        ha_request(ha_req_data);
      end
      if (ha_rsp_valid) begin
        serial_observe_response(ha_rsp_data);
        ha_response(ha_rsp_data);
        last_progress_cycle = cycle;
      end

      // CREDITS
      if (ha_dn_credit) begin
        dn_credits++;
        if (dn_credits > DN_CREDITS)
          fail($sformatf("ha_dn credit count rose to %0d", dn_credits));
      end
      if (ha_req_credit)
        req_credits_slice++;
      if (ha_rsp_credit)
        rsp_credits_slice++;

      ha_schedule();
    end

    // L1 WRITEBACK BEAT ACCEPTED
    // Taken after da_cmd, because a line that ends in this cycle cannot be written in it.
    if (l1_wb_valid && l1_wb_ready && wb_queue.size() > 0) begin
      automatic l1_wb_t message = wb_queue[0];
      if (message.kind != WB_ACK)
        beats_in[message.source][128*wb_beat +: 128] = message.data[128*wb_beat +: 128];
      if (message.kind == WB_ACK || wb_beat == 3) begin
        trace(message.line, $sformatf("l1_wb kind %0d from L1%s ends", message.kind, message.source ? "D" : "I"));
        void'(wb_queue.pop_front());
        wb_beat = 0;
        if (wb_pass > 0)
          wb_pass--;
        if (!ignore && message.kind != WB_ACK)
          captured.push_back('{source: message.source, line: message.line, data: beats_in[message.source], last_cycle: cycle});
        if (!ignore && message.kind != WB_WB_DATA)
          l1_rerequest(message.source, message.line);
      end
      else
        wb_beat++;
    end

    if (release_edge) begin
      release_cycle = cycle;
      clear_after_reset();
    end

    // DRIVE L1 REQUEST
    l1_rerequest_due();
    if (req_queue.size() > 0 && (l1_req_valid || !chance(req_gap_percent))) begin
      l1_req_valid <= 1'b1;
      l1_req_data <= pack_request(req_queue[0]);
    end
    else begin
      l1_req_valid <= 1'b0;
      l1_req_data <= '0;
    end

    // DRIVE L1 RESPONSE READY
    if (rsp_stalls && rsp_stall_left == 0 && chance(5))
      rsp_stall_left = 1 + random_below(6);
    if (rsp_stall_left > 0) begin
      rsp_stall_left--;
      l1_rsp_ready <= 1'b0;
    end
    else
      l1_rsp_ready <= 1'b1;

    // DRIVE L1 WRITEBACK
    if (wb_release_cycle != 0 && cycle >= wb_release_cycle) begin
      wb_release_cycle = 0;
      wb_hold = 0;
    end
    if (wb_queue.size() > 0 && !(wb_pass == 0 && wb_beat == 0)
        && (wb_beat > 0 || l1_wb_valid || (!wb_hold && !chance(wb_gap_percent)))) begin
      automatic l1_wb_t message = wb_queue[0];
      automatic logic [7:0] info = '0;
      info[WBINFO_KIND +: 2] = message.kind;
      info[WBINFO_SRC] = message.source;
      info[WBINFO_BEAT +: 2] = 2'(wb_beat);
      info[WBINFO_LAST] = message.kind == WB_ACK || wb_beat == 3;
      l1_wb_valid <= 1'b1;
      l1_wb_info <= info;
      l1_wb_data <= message.kind == WB_ACK ? '0 : message.data[128*wb_beat +: 128];
    end
    else begin
      l1_wb_valid <= 1'b0;
      l1_wb_info <= '0;
      l1_wb_data <= '0;
    end

    // DRIVE HOME AGENT DOWN CHANNEL
    if (dn_queue.size() > 0 && dn_credits > 0) begin
      automatic dn_msg_t message = dn_queue.pop_front();
      automatic logic [63:0] data = '0;
      data[HADN_KIND +: 3] = message.kind;
      data[HADN_ID +: 8] = message.id;
      data[HADN_LINE +: 40] = message.line;
      dn_credits--;
      if (message.kind == HA_PROBE_INV || message.kind == HA_PROBE_SHARED)
        ha_probes[message.id].sent = cycle + 1;
      trace(message.line, $sformatf("ha_dn kind %0d id %0d sent", message.kind, message.id));
      ha_dn_valid <= 1'b1;
      ha_dn_data <= data;
    end
    else begin
      ha_dn_valid <= 1'b0;
      ha_dn_data <= '0;
    end

    // DRIVE CREDITS UP
    if (!ignore && cycle >= credit_start_cycle && req_credits_to_give > 0) begin
      req_credits_to_give--;
      ha_req_credit <= 1'b1;
    end
    else
      ha_req_credit <= 1'b0;
    if (!ignore && cycle >= credit_start_cycle && cycle >= rsp_credit_hold_until && rsp_credits_to_give > 0) begin
      rsp_credits_to_give--;
      ha_rsp_credit <= 1'b1;
    end
    else
      ha_rsp_credit <= 1'b0;

    // DRIVE READ DATA
    if (array_reads.size() > 0 && (array_beat > 0 || cycle + 1 >= array_reads[0].first_beat_cycle)) begin
      da_rdata_valid <= 1'b1;
      da_rdata <= array_reads[0].data[128*array_beat +: 128];
      array_beat++;
      if (array_beat == 4) begin
        void'(array_reads.pop_front());
        array_beat = 0;
      end
    end
    else begin
      da_rdata_valid <= 1'b0;
      da_rdata <= '0;
    end

    rst_sync1 <= rst_n;
    rst_sync2 <= rst_sync1;
  end

  function automatic bit all_idle();
    return l1_idle() && ha_idle() && array_idle();
  endfunction

  // Idle for settle cycles
  task automatic wait_quiet(int settle = 40, int limit = 20000);
    int calm = 0;
    longint start = cycle;
    while (calm < settle) begin
      cycles(1);
      calm = all_idle() ? calm + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("no quiet state within %0d cycles: %0d L1I and %0d L1D requests, %0d reads, %0d writebacks, %0d probes open",
                       limit, outstanding(L1I), outstanding(L1D), reads_active() + fills.size(), wbs_active(), probes_active()));
        -> report_now;
        return;
      end
    end
  endtask

  always @(report_now)
    report_open();

  function automatic void report_open();
    for (int source = 0; source < 2; source++)
      for (int t = 0; t < 256; t++)
        if (txns[source][t].active)
          $display("  open: L1%s txn %0d op %0d line %s accepted %0d granted %0d deliveries %0d", source ? "D" : "I", t,
                   txns[source][t].op, hex_line(txns[source][t].line), txns[source][t].accepted, txns[source][t].granted,
                   txns[source][t].deliveries);
    foreach (ha_reads[i])
      if (ha_reads[i].active)
        $display("  open: read %0d line %s", i, hex_line(ha_reads[i].line));
    foreach (fills[i])
      $display("  open: fill for MSHR %0d line %s", fills[i].id, hex_line(fills[i].line));
    foreach (ha_wbs[i])
      if (ha_wbs[i].active)
        $display("  open: writeback %0d line %s granted %0d beats %0d", i, hex_line(ha_wbs[i].line), ha_wbs[i].granted,
                 ha_wbs[i].beats);
    foreach (ha_probes[i])
      if (ha_probes[i].active)
        $display("  open: probe %0d line %s acked %0d beats %0d", i, hex_line(ha_probes[i].line), ha_probes[i].acked,
                 ha_probes[i].beats);
  endfunction
