  // DIRECTED HELPERS
  // Grant a held read now
  function automatic bit ha_grant_now(logic [39:0] line);
    foreach (ha_reads[id])
      if (ha_reads[id].active && !ha_reads[id].granted && ha_reads[id].line == line) begin
        bit [2:0] kind = grant_kind(ha_reads[id].kind);
        if (ha_reads[id].kind == HA_READ_UNIQUE && kind == HA_GRANT_S)
          kind = HA_GRANT_E;
        ha_reads[id].granted = 1;
        ha_reads[id].active = 0;
        ha_directory[line] = kind == HA_GRANT_S ? DIR_S : kind == HA_GRANT_E ? DIR_E : DIR_M;
        fills.push_back('{id: id, line: line, data: memory_of(line), read_arrival: ha_reads[id].arrival});
        dn_queue.push_back('{kind: kind, id: 8'(id), line: line});
        return 1;
      end
    return 0;
  endfunction

  task automatic wait_read(logic [39:0] line, int limit = 2000);
    longint start = cycle;
    while (!read_active_for(line)) begin
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("no read for line %s within %0d cycles", hex_line(line), limit));
        return;
      end
    end
  endtask

  // Dirty way 0 as the next victim
  task automatic fill_set_dirty_victim(int bank, int set, int base_tag);
    make_dirty(make_line(bank, set, base_tag));
    for (int way = 1; way < WAYS; way++)
      request(L1I, L1_GET_S, make_line(bank, set, base_tag + way));
    wait_quiet(20);
  endtask

  // RACES
  task automatic run_races();
    logic [39:0] line;
    logic [39:0] other;
    int txn;
    int id;
    int reads_before;
    longint start;
    grant_policy = 1;
    other_core_writes = 1;

    // R1 dirty victim, probe and miss
    for (int delay = 0; delay < 4; delay++) begin
      int set = 20 + delay;
      logic [39:0] victim = make_line(0, set, 100);
      fill_set_dirty_victim(0, set, 100);
      void'(l1_send(L1I, L1_GET_S, make_line(0, set, 200)));
      void'(l1_send(L1D, L1_GET_S, victim));
      cycles(delay);
      void'(ha_probe(HA_PROBE_INV, victim));
      wait_quiet();
    end
    for (int delay = 0; delay < 3; delay++) begin
      int set = 24 + delay;
      logic [39:0] victim = make_line(1, set, 100);
      fill_set_dirty_victim(1, set, 100);
      void'(ha_probe(HA_PROBE_SHARED, victim));
      cycles(delay);
      void'(l1_send(L1I, L1_GET_S, make_line(1, set, 200)));
      void'(l1_send(L1I, L1_GET_S, victim));
      wait_quiet();
    end

    // R2 four misses to one line
    for (int bank = 0; bank < BANKS; bank++) begin
      line = make_line(bank, 30, 5);
      reads_before = reads_seen;
      void'(l1_send(L1I, L1_GET_S, line));
      void'(l1_send(L1D, L1_GET_S, line));
      void'(l1_send(L1I, L1_GET_S, line));
      void'(l1_send(L1D, L1_GET_S, line));
      wait_quiet();
      if (reads_seen - reads_before != 1)
        fail($sformatf("four misses to line %s sent %0d reads", hex_line(line), reads_seen - reads_before));
    end
    // R2 refused upgrade, then a read
    for (int bank = 0; bank < BANKS; bank++) begin
      line = make_line(bank, 31, 5);
      request(L1I, L1_GET_S, line);
      request(L1D, L1_GET_S, line);
      void'(l1_send(L1D, L1_GET_M, line));
      void'(l1_send(L1I, L1_GET_S, line));
      wait_quiet();
    end

    // R3 refused grant, probe behind it
    for (int delay = 0; delay < 6; delay++) begin
      line = make_line(2, 40 + delay, 1);
      other = make_line(2, 40 + delay, 2);
      grant_hold = 1;
      txn = l1_send(L1I, L1_GET_S, line);
      wait_read(line);
      void'(l1_send(L1D, L1_GET_S, other));
      cycles(delay);
      void'(ha_grant_now(line));
      id = ha_probe(HA_PROBE_INV, line);
      grant_hold = 0;
      wait_probe(id);
      if (ha_probes[id].result == PROBE_NOT_PRESENT)
        fail($sformatf("probe behind the grant of line %s was answered from the state before the grant", hex_line(line)));
      wait_quiet();
    end

    // R5 miss while the grant is in the bank
    for (int delay = 0; delay < 8; delay++) begin
      line = make_line(3, 50 + delay, 1);
      grant_hold = 1;
      void'(l1_send(L1I, L1_GET_S, line));
      wait_read(line);
      void'(ha_grant_now(line));
      grant_hold = 0;
      cycles(delay);
      txn = l1_send(L1D, L1_GET_S, line);
      wait_quiet();
      probe(HA_PROBE_INV, line);
      wait_quiet();
    end

    // R7 L1 writeback, then a read hit
    for (int bank = 0; bank < BANKS; bank++) begin
      line = make_line(bank, 60, 3);
      request(L1D, L1_GET_M, line);
      request(L1D, L1_PUT_M, line);
      request(L1I, L1_GET_S, line);
      request(L1D, L1_GET_M, make_line(bank, 61, 3));
      request(L1I, L1_GET_S, make_line(bank, 61, 3));
      request(L1I, L1_GET_S, make_line(bank, 61, 3));
      wait_quiet();
    end

    // Probe of L1D's line, L1I reads early
    for (int delay = 0; delay < 4; delay++) begin
      line = make_line(1, 70 + delay, 2);
      request(L1D, L1_GET_M, line);
      wait_quiet(10);
      wb_hold = 1;
      inv_seen[L1D] = 0;
      id = ha_probe(delay % 2 ? HA_PROBE_INV : HA_PROBE_SHARED, line);
      while (inv_seen[L1D] == 0)
        cycles(1);
      void'(l1_send(L1I, L1_GET_S, line));
      cycles(2 + 3 * delay);
      wb_hold = 0;
      wait_quiet();
    end

    // Two misses in one set
    for (int full = 0; full < 2; full++) begin
      int set = 80 + full;
      logic [39:0] first = make_line(0, set, 50);
      logic [39:0] second = make_line(0, set, 51);
      logic [39:0] third = make_line(0, set, 52);
      if (full)
        for (int way = 0; way < WAYS; way++)
          request(L1I, L1_GET_S, make_line(0, set, 10 + way));
      wait_quiet(10);
      grant_hold = 1;
      void'(l1_send(L1I, L1_GET_S, first));
      void'(l1_send(L1D, L1_GET_S, second));
      void'(l1_send(L1D, L1_GET_M, third));
      wait_read(first);
      wait_read(second);
      wait_read(third);
      void'(ha_grant_now(third));
      cycles(3);
      void'(ha_grant_now(second));
      void'(ha_grant_now(first));
      grant_hold = 0;
      wait_quiet();
      request(L1I, L1_GET_S, first);
      request(L1I, L1_GET_S, second);
      request(L1I, L1_GET_S, third);
      wait_quiet();
    end

    // Writeback behind queued lookups
    for (int delay = 0; delay < 3; delay++) begin
      line = make_line(0, 90 + delay, 4);
      request(L1D, L1_GET_M, line);
      request(L1I, L1_GET_S, make_line(0, 95 + delay, 1));
      wait_quiet(10);
      wb_hold = 1;
      txn = l1_send(L1D, L1_PUT_M, line);
      while (wb_queue.size() == 0)
        cycles(1);
      void'(l1_send(L1I, L1_GET_S, make_line(0, 95 + delay, 2)));
      void'(l1_send(L1I, L1_GET_S, make_line(0, 95 + delay, 3)));
      void'(l1_send(L1D, L1_GET_S, make_line(0, 95 + delay, 1)));
      cycles(delay);
      wb_hold = 0;
      wait_txn(L1D, txn);
      request(L1I, L1_GET_S, line);
      wait_quiet();
    end
    // D1 locked and reserved ways
    for (int way = 0; way < 4; way++)
      request(L1I, L1_GET_S, make_line(1, 85, 10 + way));
    wait_quiet(10);
    grant_hold = 1;
    for (int i = 0; i < 4; i++)
      void'(l1_send(L1D, L1_GET_S, make_line(1, 85, 20 + i)));
    for (int i = 0; i < 4; i++)
      wait_read(make_line(1, 85, 20 + i));
    // Probes to one set wait behind each other, so the four locks come from upgrades that find the L1I bit.
    wb_hold = 1;
    inv_seen[L1I] = 0;
    for (int way = 0; way < 4; way++)
      void'(l1_send(L1D, L1_GET_M, make_line(1, 85, 10 + way)));
    start = cycle;
    while (inv_seen[L1I] < 4 && cycle - start < 500)
      cycles(1);
    if (inv_seen[L1I] != 4)
      fail($sformatf("%0d of 4 upgrades back-invalidated L1I", inv_seen[L1I]));
    line = make_line(1, 85, 30);
    void'(l1_send(L1I, L1_GET_S, line));
    cycles(100);
    if (read_active_for(line))
      fail("a miss took a way of a set whose ways were all locked or reserved");
    wb_hold = 0;
    cycles(100);
    grant_hold = 0;
    wait_quiet();
    for (int i = 0; i < 4; i++)
      request(L1I, L1_GET_S, make_line(1, 85, 20 + i));
    request(L1D, L1_GET_S, line);

    make_pool(4'b0011, 1, 12);
    flush_and_check();
  endtask

  // LIMITS
  task automatic run_limits();
    logic [39:0] line;
    logic [39:0] held [16];
    int ids [16];
    longint start;
    grant_policy = 1;
    other_core_writes = 0;

    // R4 last MSHR, two banks
    grant_hold = 1;
    for (int i = 0; i < mshr_count - 1; i++)
      void'(l1_send(i % 2 ? L1D : L1I, L1_GET_S, make_line(2 + i % 2, 10 + i, 20)));
    start = cycle;
    while (reads_active() < mshr_count - 1 && cycle - start < 2000)
      cycles(1);
    if (reads_active() != mshr_count - 1)
      fail($sformatf("%0d misses outstanding, expected %0d", reads_active(), mshr_count - 1));
    void'(l1_send(L1I, L1_GET_S, make_line(0, 10, 21)));
    void'(l1_send(L1D, L1_GET_S, make_line(1, 10, 21)));
    void'(l1_send(L1I, L1_GET_S, make_line(0, 11, 21)));
    void'(l1_send(L1D, L1_GET_M, make_line(1, 11, 21)));
    cycles(300);
    if (reads_active() > mshr_count)
      fail($sformatf("%0d misses outstanding with %0d MSHRs", reads_active(), mshr_count));
    grant_hold = 0;
    wait_quiet();

    // R4 retirement during a merge
    for (int delay = 0; delay < 10; delay++) begin
      line = make_line(delay % 4, 20 + delay, 22);
      grant_hold = 1;
      void'(l1_send(L1I, L1_GET_S, line));
      wait_read(line);
      void'(ha_grant_now(line));
      grant_hold = 0;
      cycles(delay / 2);
      void'(l1_send(L1D, L1_GET_S, line));
      void'(l1_send(L1I, L1_GET_S, line));
      wait_quiet();
    end

    // R6 full MSHRs, sixteen probes
    for (int i = 0; i < 16; i++) begin
      held[i] = make_line(0, 120 + i, 30);
      void'(l1_send(L1I, L1_GET_S, held[i]));
    end
    wait_quiet();
    grant_hold = 1;
    for (int i = 0; i < mshr_count + 96; i++)
      void'(l1_send(L1D, L1_GET_S, make_line(i % 4, 140 + i / 4, 31)));
    cycles(200);
    start = req_stall_cycles;
    cycles(20);
    if (req_stall_cycles - start != 20)
      fail("l1_req still takes requests with every MSHR busy");
    foreach (held[i])
      ids[i] = ha_probe(HA_PROBE_INV, held[i]);
    foreach (ids[i])
      wait_probe(ids[i], 3000);
    grant_hold = 0;
    wait_quiet(40, 40000);

    // Dirty probe on the last credit
    rsp_credits_initial = 1;
    reset_clk();
    cycles(300);
    for (int i = 0; i < 3; i++) begin
      line = make_line(i, 160, 5);
      make_dirty(line);
      wait_quiet(10);
      rsp_credit_hold_next = 1;
      probe(HA_PROBE_SHARED, line);
      wait_quiet(10);
    end
    // Eviction beside an L1 line
    for (int delay = 0; delay < 3; delay++) begin
      line = make_line(2, 170 + delay, 7);
      fill_set_dirty_victim(1, 170 + delay, 100);
      request(L1D, L1_GET_M, line);
      wait_quiet(10);
      wb_hold = 1;
      void'(l1_send(L1D, L1_PUT_M, line));
      while (wb_queue.size() == 0)
        cycles(1);
      wb_release_armed = 1;
      array_extra_latency = delay;
      void'(l1_send(L1I, L1_GET_S, make_line(1, 170 + delay, 200)));
      wait_quiet();
      array_extra_latency = 0;
      request(L1I, L1_GET_S, line);
    end
    rsp_credits_initial = 8;
    rsp_credits_to_give += 7;

    // Sixteen evictions behind nine probes
    for (int set = 0; set < 2; set++)
      for (int way = 0; way < WAYS; way++)
        make_dirty(make_line(0, 100 + set, 40 + way));
    wait_quiet();
    wb_grant_hold = 1;
    for (int set = 0; set < 2; set++)
      for (int i = 0; i < WAYS; i++)
        void'(l1_send(L1I, L1_GET_S, make_line(0, 100 + set, 60 + i)));
    start = cycle;
    while (wbs_active() < VB_LINES - 1 && cycle - start < 3000)
      cycles(1);
    if (wbs_active() < VB_LINES - 1)
      fail($sformatf("only %0d writebacks wait for their grant", wbs_active()));
    request(L1I, L1_GET_S, make_line(0, 110, 1));
    for (int i = 0; i < 9; i++)
      void'(ha_probe(i % 2 ? HA_PROBE_INV : HA_PROBE_SHARED, make_line(0, 110 + i, 1 + i % 2)));
    wb_grant_hold = 0;
    wait_quiet(40, 20000);

    // D2 writebacks in a row
    for (int i = 0; i < 24; i++)
      void'(l1_send(L1D, L1_GET_M, make_line(i % 4, 200 + i / 4, 50)));
    wait_quiet();
    wb_gap_percent = 70;
    for (int i = 0; i < 24; i++)
      void'(l1_send(L1D, L1_PUT_M, make_line(i % 4, 200 + i / 4, 50)));
    wait_quiet(40, 20000);
    wb_gap_percent = 0;
    for (int i = 0; i < 24; i++)
      void'(l1_send(L1I, L1_GET_S, make_line(i % 4, 200 + i / 4, 50)));
    wait_quiet();

    // D4 bank 0 misses fill the replay buffer
    grant_hold = 1;
    for (int i = 0; i < mshr_count; i++)
      void'(l1_send(L1I, L1_GET_S, make_line(0, 150 + i, 60)));
    start = cycle;
    while (reads_active() < mshr_count && cycle - start < 2000)
      cycles(1);
    for (int i = 0; i < 8; i++)
      void'(l1_send(L1D, L1_GET_S, make_line(0, 180 + i, 61)));
    cycles(200);
    grant_hold = 0;
    wait_quiet(40, 20000);

    make_pool(4'b0001, 1, 12);
    flush_and_check();
  endtask
