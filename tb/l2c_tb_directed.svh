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

  // Way that holds a line, as the data-array model saw it filled
  function automatic int way_of(logic [39:0] line);
    for (int way = 0; way < WAYS; way++) begin
      logic [12:0] key = array_key(bank_of(line), set_of(line), way);
      if (array_line.exists(key) && array_line[key] == line)
        return way;
    end
    return -1;
  endfunction

  task automatic wait_inv(int source, int count, int limit = 500);
    longint start = cycle;
    while (inv_seen[source] < count && cycle - start < limit)
      cycles(1);
    if (inv_seen[source] < count)
      fail($sformatf("%0d of %0d INV messages reached L1%s", inv_seen[source], count, source ? "D" : "I"));
  endtask

  // DOWN ORDER BEHIND A BACK-INVALIDATION
  // With every MSHR busy, six misses replay in the bank, a probe waiting on L1I sits among them in
  // the given replay slot, and a second probe waiting on L1I takes slot 7. Only the first
  // acknowledgement is let through, so later probes to the second probe's set reuse the first
  // probe's slot and must stay behind slot 7.
  task automatic down_order_behind_lock(int bank, int first_slot);
    logic [39:0] first_held = make_line(bank, 130, 1);
    logic [39:0] second_held = make_line(bank, 131, 2);
    int first;
    int second;
    int later [5];
    longint start;
    request(L1I, L1_GET_S, first_held);
    request(L1I, L1_GET_S, second_held);
    wait_quiet(20);
    grant_hold = 1;
    for (int i = 0; i < mshr_count; i++)
      void'(l1_send(L1D, L1_GET_S, make_line((bank + 1 + i % 3) % BANKS, 100 + i / 3, 70 + bank)));
    start = cycle;
    while (reads_active() < mshr_count && cycle - start < 2000)
      cycles(1);
    for (int i = 0; i < first_slot; i++)
      void'(l1_send(L1I, L1_GET_S, make_line(bank, 132 + i, 70)));
    cycles(40);
    wb_hold = 1;
    inv_seen[L1I] = 0;
    first = ha_probe(HA_PROBE_INV, first_held);
    wait_inv(L1I, 1);
    for (int i = first_slot; i < 6; i++)
      void'(l1_send(L1I, L1_GET_S, make_line(bank, 132 + i, 70)));
    cycles(60);
    second = ha_probe(HA_PROBE_INV, second_held);
    wait_inv(L1I, 2);
    wb_pass = 1;
    wb_hold = 0;
    wait_probe(first);
    foreach (later[i])
      later[i] = ha_probe(i % 2 ? HA_PROBE_SHARED : HA_PROBE_INV, make_line(bank, 131, 10 + i));
    cycles(120);
    foreach (later[i])
      if (ha_probes[later[i]].acked)
        fail($sformatf("probe of line %s answered while an older probe to its set waits", hex_line(ha_probes[later[i]].line)));
    wb_pass = -1;
    grant_hold = 0;
    wait_probe(second);
    foreach (later[i])
      wait_probe(later[i]);
    for (int i = 0; i < 5; i++)
      if (probe_ack_cycle[later[i]] <= probe_ack_cycle[i == 0 ? second : later[i - 1]])
        fail($sformatf("probes to set 131 of bank %0d answered out of arrival order", bank));
    wait_quiet();
  endtask

  // DOWN ORDER ACROSS REPLAY SLOTS
  // L1I misses behind a held READ_UNIQUE fill the lowest replay slots, with a probe that waits on
  // L1I in the given slot among them and a second one in the slot after them. Acknowledgements then
  // pass one at a time. A third probe to the second one's set reuses the first one's slot, and later
  // probes to that set reuse the second one's. Every pair of slots thus holds two probes to one set
  // in both age orders, and the probes must leave in arrival order.
  task automatic down_order_in_replay_slots(int bank, int first_slot, int misses, int round);
    logic [39:0] held [3];
    logic [39:0] unique_line = make_line(bank, 200 + round % 28, 5000 + round);
    int probes [6];
    held[0] = make_line(bank, 130, 1000 + round);
    held[1] = make_line(bank, 131, 2000 + round);
    held[2] = make_line(bank, 131, 3000 + round);
    foreach (held[i])
      void'(l1_send(L1I, L1_GET_S, held[i]));
    wait_quiet(20);

    // Misses and the first two probes
    grant_hold = 1;
    void'(l1_send(L1D, L1_GET_M, unique_line));
    wait_read(unique_line);
    wb_pass = 0;
    inv_seen[L1I] = 0;
    for (int i = 0; i < first_slot; i++)
      void'(l1_send(L1I, L1_GET_S, unique_line));
    cycles(40);
    probes[0] = ha_probe(HA_PROBE_INV, held[0]);
    wait_inv(L1I, 1);
    for (int i = first_slot; i < misses; i++)
      void'(l1_send(L1I, L1_GET_S, unique_line));
    cycles(60);
    probes[1] = ha_probe(HA_PROBE_INV, held[1]);
    wait_inv(L1I, 2);

    // Third probe in the first one's slot
    wb_pass = 1;
    wait_probe(probes[0]);
    probes[2] = ha_probe(HA_PROBE_INV, held[2]);
    cycles(40);
    if (ha_probes[probes[2]].acked || inv_seen[L1I] != 2)
      fail($sformatf("probe of line %s acted while an older probe to its set waits", hex_line(held[2])));

    // Later probes in the second one's slot
    wb_pass = 1;
    wait_probe(probes[1]);
    wait_inv(L1I, 3);
    for (int i = 3; i < 6; i++)
      probes[i] = ha_probe(i % 2 ? HA_PROBE_SHARED : HA_PROBE_INV, make_line(bank, 131, 4000 + 4 * round + i));
    cycles(40);
    for (int i = 3; i < 6; i++)
      if (ha_probes[probes[i]].acked)
        fail($sformatf("probe of line %s answered while an older probe to its set waits", hex_line(ha_probes[probes[i]].line)));
    wb_pass = -1;
    for (int i = 2; i < 6; i++)
      wait_probe(probes[i]);
    for (int i = 2; i < 6; i++)
      if (probe_ack_cycle[probes[i]] <= probe_ack_cycle[probes[i - 1]])
        fail($sformatf("probes to set 131 of bank %0d answered out of arrival order, first probe in replay slot %0d after %0d misses",
                       bank, first_slot, misses));

    void'(ha_grant_now(unique_line));
    grant_hold = 0;
    wait_quiet();
  endtask

  // PROBE QUEUE PAST ITS FIRST ENTRIES
  // Fourteen probes park in two banks behind probes that wait on L1I, so later probes take
  // entries 14 and 15. A dirty line's data then leaves from there while no lower entry has data.
  task automatic probe_queue_high_entries();
    for (int round = 0; round < 2; round++) begin
      int parked [14];
      int pair [2];
      int park_banks [2];
      int test_banks [2];
      park_banks = round ? '{2, 3} : '{0, 1};
      test_banks = round ? '{0, 1} : '{2, 3};
      for (int k = 0; k < 2; k++) begin
        request(L1I, L1_GET_S, make_line(park_banks[k], 140, 1));
        make_dirty(make_line(test_banks[k], 141, 1 + round));
        request(L1I, L1_GET_S, make_line(test_banks[k], 142, 1 + round));
        l1_drop(L1I, make_line(test_banks[k], 142, 1 + round));
        make_dirty(make_line(test_banks[k], 143, 1 + round));
      end
      wait_quiet(20);
      wb_hold = 1;
      inv_seen[L1I] = 0;
      for (int i = 0; i < 14; i++)
        parked[i] = ha_probe(HA_PROBE_INV, make_line(park_banks[i / 7], 140, 1 + i % 7));
      wait_inv(L1I, 2);
      for (int k = 0; k < 2; k++) begin
        probe(HA_PROBE_SHARED, make_line(test_banks[k], 141, 1 + round));
        probe(HA_PROBE_SHARED, make_line(test_banks[k], 142, 1 + round));
      end
      // Two at once take entries 14 and 15
      foreach (pair[k])
        pair[k] = ha_probe(HA_PROBE_SHARED, make_line(test_banks[k], 143, 1 + round));
      foreach (pair[k])
        wait_probe(pair[k], 500);
      foreach (parked[i])
        if (ha_probes[parked[i]].acked)
          fail($sformatf("probe of line %s answered while an older probe to its set waits", hex_line(ha_probes[parked[i]].line)));
      wb_hold = 0;
      foreach (parked[i])
        wait_probe(parked[i]);
      wait_quiet();
    end
  endtask

  // BACK-INVALIDATION TABLE PAST ITS FIRST ENTRIES
  // Eight upgrades hold table entries 0 to 7 on L1I's held acknowledgements. Two probes then
  // back-invalidate close together, the second in bank 3 on a line that both L1s hold, so it
  // takes entry 9 and must wait for both answers.
  task automatic table_high_entries();
    for (int trial = 0; trial < 6; trial++) begin
      logic [39:0] upgrades [8];
      logic [39:0] single;
      logic [39:0] both;
      int lower_bank = trial % 3;
      int delay = trial / 3;
      int ids [2];
      for (int i = 0; i < 8; i++) begin
        upgrades[i] = make_line(i % 3, 150 + i, 1 + trial);
        request(L1I, L1_GET_S, upgrades[i]);
        request(L1D, L1_GET_S, upgrades[i]);
      end
      single = make_line(lower_bank, 160, 1 + trial);
      both = make_line(3, 161, 1 + trial);
      request(L1I, L1_GET_S, single);
      request(L1I, L1_GET_S, both);
      request(L1D, L1_GET_S, both);
      wait_quiet(20);
      wb_hold = 1;
      inv_seen[L1I] = 0;
      foreach (upgrades[i])
        void'(l1_send(L1D, L1_GET_M, upgrades[i]));
      wait_inv(L1I, 8);
      ids[0] = ha_probe(HA_PROBE_INV, single);
      cycles(delay);
      ids[1] = ha_probe(HA_PROBE_INV, both);
      cycles(80);
      if (inv_seen[L1I] < 9)
        fail($sformatf("probe of line %s found no back-invalidation entry with eight of them free", hex_line(single)));
      wb_hold = 0;
      wait_probe(ids[0]);
      wait_probe(ids[1]);
      wait_quiet();
    end
  endtask

  // DIRTY VICTIMS WITH WIDE TAGS
  // Tags with every high bit set, so each victim's line address is checked bit for bit, first for
  // pseudo-LRU victims and then for the lowest unreserved way when the pseudo-LRU way is reserved.
  task automatic wide_tag_victims(int bank, int set);
    int wide = 32'h3FFF_FF00;
    logic [39:0] first_miss = make_line(bank, set, wide + 40);
    logic [39:0] second_miss = make_line(bank, set, wide + 41);
    int reserved_way = -1;
    longint start;
    for (int i = 0; i < 2 * WAYS; i++)
      make_dirty(make_line(bank, set, wide + i));
    wait_quiet();

    // Reserve the pseudo-LRU way, then touch its sibling, its neighbour pair and the other half
    grant_hold = 1;
    void'(l1_send(L1I, L1_GET_S, first_miss));
    start = cycle;
    while (reserved_way < 0 && cycle - start < 300) begin
      cycles(1);
      foreach (ha_wbs[i])
        if (ha_wbs[i].active && bank_of(ha_wbs[i].line) == bank && set_of(ha_wbs[i].line) == set)
          reserved_way = way_of(ha_wbs[i].line);
    end
    if (reserved_way < 0)
      fail($sformatf("miss to full set %0d of bank %0d evicted no dirty line", set, bank));
    else begin
      request(L1I, L1_GET_S, array_line[array_key(bank, set, reserved_way ^ 1)]);
      request(L1I, L1_GET_S, array_line[array_key(bank, set, reserved_way ^ 2)]);
      request(L1I, L1_GET_S, array_line[array_key(bank, set, reserved_way ^ 4)]);
      void'(l1_send(L1I, L1_GET_S, second_miss));
      wait_read(second_miss);
    end
    grant_hold = 0;
    wait_quiet();

    // Ways 0 to 6 locked by granted writebacks whose data is held, so the next miss evicts way 7
    // as the lowest eligible way. A PUT_GRANT leaves nothing to replay.
    for (int way = 0; way < WAYS - 1; way++)
      request(L1D, L1_GET_M, array_line[array_key(bank, set, way)]);
    wait_quiet(20);
    wb_hold = 1;
    for (int way = 0; way < WAYS - 1; way++)
      void'(l1_send(L1D, L1_PUT_M, array_line[array_key(bank, set, way)]));
    start = cycle;
    while (wb_queue.size() < WAYS - 1 && cycle - start < 500)
      cycles(1);
    if (wb_queue.size() < WAYS - 1)
      fail($sformatf("%0d of %0d writebacks granted in set %0d of bank %0d", wb_queue.size(), WAYS - 1, set, bank));
    void'(l1_send(L1I, L1_GET_S, make_line(bank, set, wide + 42)));
    wait_read(make_line(bank, set, wide + 42));
    wb_hold = 0;
    wait_quiet();
  endtask

  // RACES
  task automatic run_races();
    logic [39:0] line;
    logic [39:0] other;
    int txn;
    int id;
    int reads_before;
    int round;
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

    // R2 four misses to one line, then six, of which two cannot merge
    for (int count = 4; count <= 6; count += 2)
      for (int bank = 0; bank < BANKS; bank++) begin
        line = make_line(bank, 30, count);
        reads_before = reads_seen;
        for (int i = 0; i < count; i++)
          void'(l1_send(i % 2 ? L1D : L1I, L1_GET_S, line));
        wait_quiet();
        if (reads_seen - reads_before != 1)
          fail($sformatf("%0d misses to line %s sent %0d reads", count, hex_line(line), reads_seen - reads_before));
      end

    // Six misses behind a held grant, of which the fill serves four and hits serve two
    for (int bank = 0; bank < BANKS; bank++) begin
      line = make_line(bank, 32, 6);
      grant_hold = 1;
      reads_before = reads_seen;
      for (int i = 0; i < 6; i++)
        void'(l1_send(i % 2 ? L1D : L1I, L1_GET_S, line));
      wait_read(line);
      cycles(100);
      grant_hold = 0;
      wait_quiet();
      if (reads_seen - reads_before != 1)
        fail($sformatf("6 misses to line %s sent %0d reads", hex_line(line), reads_seen - reads_before));
      if (!reads_to_l1.exists(line) || reads_to_l1[line] != 2)
        fail($sformatf("6 misses to line %s with its grant held: %0d served by READ_TO_L1, not the 2 beyond the MSHR's 4",
                       hex_line(line), reads_to_l1.exists(line) ? reads_to_l1[line] : 0));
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
    wait_quiet();

    // Down order, queue and table limits
    down_order_behind_lock(0, 3);
    down_order_behind_lock(1, 1);
    down_order_behind_lock(2, 4);
    down_order_behind_lock(3, 0);
    round = 0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int misses = 0; misses < 7; misses++)
        for (int slot = 0; slot <= misses; slot++) begin
          down_order_in_replay_slots(bank, slot, misses, round);
          round++;
        end
    probe_queue_high_entries();
    table_high_entries();

    make_pool(4'b0011, 1, 12);
    flush_and_check();
  endtask

  // LIMITS
  task automatic run_limits();
    logic [39:0] line;
    logic [39:0] held [16];
    int ids [16];
    int probed;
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

    // Two waiting lines probed, so only their writebacks may be cancelled
    probed = 0;
    foreach (ha_wbs[i])
      if (ha_wbs[i].active && probed < 2) begin
        probe(probed ? HA_PROBE_INV : HA_PROBE_SHARED, ha_wbs[i].line);
        probed++;
      end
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

    wide_tag_victims(0, 250);
    wide_tag_victims(3, 251);

    make_pool(4'b0001, 1, 12);
    flush_and_check();
  endtask

  // PROBES WHILE EVERY MSHR IS HELD
  // A probe line needs no grant, so a probe's answer cannot depend on grants to other lines. In an
  // idle slice a dirty probe's header leaves after 8 cycles and its last beat after about 21, so
  // 200 cycles leaves room for twelve probes queued behind four down credits and many replays.
  localparam int PROBE_BOUND = 200;

  bit offer_misses = 0;

  // L1D offers a GET_S a cycle, up to 60 outstanding
  // Lines go to the banks in pairs, so all four banks issue in the same cycles and contend for the
  // hub's two reservations at once. The round sets the cycle modulo four of the first offer.
  task automatic offer_l1d_misses(int round);
    int next = 0;
    while (cycle % 4 != round % 4)
      cycles(1);
    while (offer_misses && next < 600) begin
      if (outstanding(L1D) < 60) begin
        int bank = (next / 2) % BANKS;
        int index = (next / (2 * BANKS)) * 2 + next % 2;
        void'(l1_send(L1D, L1_GET_S, make_line(bank, 100 + index, 300 + round)));
        next++;
      end
      cycles(1);
    end
  endtask

  task automatic probe_starve_round(int round);
    logic [39:0] dirty [12];
    int ids [12];
    bit answered [12];
    bit finished [12];
    longint start;
    bit open;

    // Twelve lines in M, no L1 copy
    forced_grant = HA_GRANT_M;
    foreach (dirty[i]) begin
      dirty[i] = make_line(i % BANKS, 20 + 7 * (i / BANKS) + round, 40 + round);
      void'(l1_send(L1I, L1_GET_S, dirty[i]));
    end
    wait_quiet(20);
    forced_grant = 0;
    foreach (dirty[i])
      l1_drop(L1I, dirty[i]);

    // Every MSHR outstanding, later misses replayed
    grant_hold = 1;
    offer_misses = 1;
    fork
      offer_l1d_misses(round);
    join_none
    cycles(300);
    if (reads_active() < mshr_count)
      fail($sformatf("%0d of %0d MSHRs outstanding before the probes", reads_active(), mshr_count));

    // Probes back to back, grants still held
    foreach (dirty[i])
      ids[i] = ha_probe(HA_PROBE_SHARED, dirty[i]);
    start = cycle;
    do begin
      cycles(1);
      open = 0;
      foreach (ids[i])
        if (ids[i] >= 0) begin
          answered[i] = answered[i] || ha_probes[ids[i]].acked;
          finished[i] = finished[i] || !ha_probes[ids[i]].active;
          if (ha_probes[ids[i]].sent == 0 || (!finished[i] && cycle - ha_probes[ids[i]].sent < PROBE_BOUND))
            open = 1;
        end
    end while (open && cycle - start < 4 * PROBE_BOUND);
    foreach (ids[i])
      if (ids[i] < 0)
        fail($sformatf("bench could not probe line %s", hex_line(dirty[i])));
      else if (!answered[i])
        fail($sformatf("PROBE_SHARED id %0d to line %s (bank %0d) taken at cycle %0d not answered within %0d cycles while grants to other lines are held",
                       ids[i], hex_line(dirty[i]), bank_of(dirty[i]), ha_probes[ids[i]].sent, PROBE_BOUND));
      else if (!finished[i])
        fail($sformatf("PROBE_SHARED id %0d to line %s (bank %0d) taken at cycle %0d answered with data, but its four beats not sent within %0d cycles while grants to other lines are held",
                       ids[i], hex_line(dirty[i]), bank_of(dirty[i]), ha_probes[ids[i]].sent, PROBE_BOUND));

    // Grants released only after the bound
    offer_misses = 0;
    grant_hold = 0;
    wait_quiet(40, 40000);
  endtask

  task automatic run_probe_starve();
    grant_policy = 1;
    other_core_writes = 0;
    rsp_credits_to_give += 7;
    req_credits_to_give += 7;
    for (int round = 0; round < 4; round++)
      probe_starve_round(round);
  endtask

  // REQUESTS THAT BACK-INVALIDATE AN EAGER L1
  // An idle back-invalidation takes about 20 cycles from the lookup to the final ACK, and an
  // upgrade or miss adds one read on ha_req. 500 cycles allows several replays around a few
  // competing hits, while the eager L1 asks again about every 18 cycles.
  localparam int BACK_INV_BOUND = 500;

  // Served within the bound, else reported once
  task automatic wait_served(int source, int txn, int other, string what, output bit served);
    longint start = cycle;
    int invs_before = inv_seen[other];
    while (txns[source][txn].active && cycle - start < BACK_INV_BOUND)
      cycles(1);
    served = !txns[source][txn].active;
    if (!served)
      fail($sformatf("%s not served within %0d cycles (L1%s asks again %0d cycles after each answer and was back-invalidated %0d times)",
                     what, BACK_INV_BOUND, other ? "D" : "I", rerequest_delay, inv_seen[other] - invs_before));
  endtask

  function automatic void set_rerequest(int source, logic [39:0] line, bit on);
    rerequest[{1'(source), line}] = on;
  endfunction

  // Every copy probed away, so the next attempt starts from I
  task automatic probe_away(logic [39:0] lines [$]);
    foreach (lines[i])
      probe(HA_PROBE_INV, lines[i]);
    wait_quiet(20);
  endtask

  // GET_M from L1D against an L1I that asks again
  task automatic upgrade_against_l1i(logic [39:0] line, output bit served);
    int txn;
    request(L1I, L1_GET_S, line);
    wait_quiet(20);
    set_rerequest(L1I, line, 1);
    txn = l1_send(L1D, L1_GET_M, line);
    wait_served(L1D, txn, L1I, $sformatf("GET_M of line %s from L1D, which back-invalidates L1I,", hex_line(line)), served);
    set_rerequest(L1I, line, 0);
    wait_quiet(40, 40000);
    probe_away('{line});
  endtask

  // GET_S from L1I against an owning L1D that asks again
  task automatic read_against_l1d(logic [39:0] line, output bit served);
    int txn;
    request(L1D, L1_GET_M, line);
    wait_quiet(20);
    set_rerequest(L1D, line, 1);
    txn = l1_send(L1I, L1_GET_S, line);
    wait_served(L1I, txn, L1D, $sformatf("GET_S of line %s from L1I, which back-invalidates L1D,", hex_line(line)), served);
    set_rerequest(L1D, line, 0);
    wait_quiet(40, 40000);
    probe_away('{line});
  endtask

  // Miss whose victims L1I asks for again
  task automatic miss_against_l1i(int set, int tag, output bit served);
    logic [39:0] lines [$];
    int txn;
    for (int way = 0; way < WAYS; way++) begin
      lines.push_back(make_line(0, set, tag + way));
      request(L1I, L1_GET_S, lines[way]);
      set_rerequest(L1I, lines[way], 1);
    end
    wait_quiet(20);
    lines.push_back(make_line(0, set, tag + WAYS));
    txn = l1_send(L1D, L1_GET_S, lines[WAYS]);
    wait_served(L1D, txn, L1I, $sformatf("GET_S of line %s from L1D, a miss that back-invalidates its victims in L1I,",
                                         hex_line(lines[WAYS])), served);
    for (int way = 0; way < WAYS; way++)
      set_rerequest(L1I, lines[way], 0);
    wait_quiet(40, 40000);
    probe_away(lines);
  endtask

  // Each variant with the eager L1 asking again 0 to 5 cycles after its answer, up to the first
  // delay at which the request is starved
  task automatic run_backinv_livelock();
    logic [39:0] line = make_line(0, 77, 'h5500);
    bit served = 1;
    grant_policy = 1;
    other_core_writes = 0;

    for (int delay = 0; delay < 6 && served; delay++) begin
      rerequest_delay = delay;
      upgrade_against_l1i(line, served);
    end

    served = 1;
    for (int delay = 0; delay < 6 && served; delay++) begin
      rerequest_delay = delay;
      read_against_l1d(line, served);
    end

    served = 1;
    for (int delay = 0; delay < 6 && served; delay++) begin
      rerequest_delay = delay;
      miss_against_l1i(78 + delay, 'h5500, served);
    end
    rerequest_delay = 0;
  endtask

  // EVICTION BEHIND A PROBE STREAM
  // Fourteen dirty evictions are made to wait for WB_GRANT, so few victim lines are free. Probes to absent
  // lines then come about one a cycle in banks 2 and 3 while a miss with a dirty victim asks in
  // bank 0. A probe may need a line, so each one counts against the eviction, but the eviction
  // must still get its line while lines are free.
  localparam int EVICT_BOUND = 300;   // a miss with a victim reaches ha_req in about 14 cycles when idle

  task automatic run_evict_starve();
    logic [39:0] miss;
    logic [39:0] absent [2][32];
    longint start;
    int next_probe = 0;
    bit stream_on = 1;
    grant_policy = 1;
    other_core_writes = 0;
    rsp_credits_to_give += 7;
    req_credits_to_give += 7;

    // From an empty cache
    reset_clk();
    cycles(300);

    // Dirty victim in bank 0, fourteen evictions waiting in bank 1
    fill_set_dirty_victim(0, 30, 100);
    for (int set = 0; set < 2; set++)
      for (int way = 0; way < (set ? 6 : 8); way++)
        make_dirty(make_line(1, 100 + set, 40 + way));
    wait_quiet();
    wb_grant_hold = 1;
    for (int set = 0; set < 2; set++)
      for (int i = 0; i < (set ? 6 : 8); i++)
        void'(l1_send(L1I, L1_GET_S, make_line(1, 100 + set, 60 + i)));
    start = cycle;
    while (wbs_active() < 12 && cycle - start < 3000)
      cycles(1);
    if (wbs_active() < 12)
      fail($sformatf("only %0d of 14 writebacks wait for WB_GRANT", wbs_active()));
    cycles(50);

    // Probe stream and the miss
    for (int bank = 0; bank < 2; bank++)
      for (int i = 0; i < 32; i++)
        absent[bank][i] = make_line(bank + 2, 40 + i, 9);
    miss = make_line(0, 30, 200);
    fork
      begin
        while (stream_on) begin
          cycles(1);
          while (dn_queue.size() < 2) begin
            int id = ha_probe(HA_PROBE_SHARED, absent[next_probe % 2][(next_probe / 2) % 32]);
            if (id < 0)
              break;
            next_probe++;
          end
        end
      end
      begin
        cycles(100);
        start = cycle;
        void'(l1_send(L1D, L1_GET_S, miss));
        while (!read_active_for(miss) && cycle - start < EVICT_BOUND)
          cycles(1);
        if (!read_active_for(miss))
          fail($sformatf("miss to line %s with a dirty victim not sent on ha_req within %0d cycles while probes came (%0d probes, %0d writebacks waiting for WB_GRANT)",
                         hex_line(miss), EVICT_BOUND, next_probe, wbs_active()));
        stream_on = 0;
      end
    join
    wb_grant_hold = 0;
    wait_quiet(40, 20000);
  endtask

  // MISS BEHIND HITS IN ITS OWN BANK
  // Misses to the other three banks hold every MSHR, and a miss waits for one in a bank where L1I
  // asks again for sixteen lines as soon as each is granted, so that bank always has a hit queued.
  // Every GET lookup asks the hub for an MSHR, a hit as well, yet the miss must get the one that a
  // grant frees.
  localparam int MISS_BOUND = 200;   // 17 cycles from the grant when the miss takes the freed MSHR at once, and three refusals add about 12

  logic [39:0] asked_again [16];
  bit asking_again = 0;
  int starved_rounds = 0;   // only the first one fails the run, so that later checks still run

  task automatic ask_again();
    while (asking_again) begin
      foreach (asked_again[i])
        if (pending_of(L1I, asked_again[i]) == 0)
          void'(l1_send(L1I, L1_GET_S, asked_again[i]));
      cycles(1);
    end
  endtask

  task automatic miss_behind_hits_round(int round);
    int bank = round % BANKS;
    logic [39:0] held [$];
    logic [39:0] miss = make_line(bank, 200, 90 + round);
    longint start;
    longint grants_before;
    longint hits_waiting;
    longint waited;

    // Sixteen lines in S, L1I bit set, no L1 copy
    foreach (asked_again[i]) begin
      asked_again[i] = make_line(bank, 10 + i + 16 * (round / BANKS), 80 + round);
      void'(l1_send(L1I, L1_GET_S, asked_again[i]));
    end
    wait_quiet(20);
    foreach (asked_again[i])
      l1_drop(L1I, asked_again[i]);

    // Every MSHR held by misses to the other banks
    grant_hold = 1;
    for (int i = 0; i < mshr_count; i++) begin
      held.push_back(make_line((bank + 1 + i % 3) % BANKS, 100 + i / 3, 80 + round));
      void'(l1_send(L1D, L1_GET_S, held[i]));
    end
    start = cycle;
    while (reads_active() < mshr_count && cycle - start < 2000)
      cycles(1);
    if (reads_active() != mshr_count)
      fail($sformatf("%0d of %0d MSHRs held before the miss behind hits", reads_active(), mshr_count));

    // The miss waits while L1I keeps a hit queued
    void'(l1_send(L1D, L1_GET_S, miss));
    asking_again = 1;
    fork
      ask_again();
    join_none
    grants_before = l1_grants_seen;
    cycles(100 + round);
    hits_waiting = l1_grants_seen - grants_before;
    if (read_active_for(miss))
      fail($sformatf("miss to line %s sent on ha_req while every MSHR was held", hex_line(miss)));
    if (hits_waiting == 0)
      fail($sformatf("no hit in bank %0d served while the miss to line %s waited for an MSHR", bank, hex_line(miss)));

    // One grant frees an MSHR
    grants_before = l1_grants_seen;
    void'(ha_grant_now(held[0]));
    start = cycle;
    while (!read_active_for(miss) && cycle - start < MISS_BOUND)
      cycles(1);
    waited = cycle - start;
    if (!read_active_for(miss)) begin
      starved_rounds++;
      if (starved_rounds == 1)
        fail($sformatf("GET_S of line %s (bank %0d) replayed for want of an MSHR not sent on ha_req within %0d cycles after the grant of line %s freed one (%0d grants to L1 meanwhile, %0d MSHRs)",
                       hex_line(miss), bank, MISS_BOUND, hex_line(held[0]), l1_grants_seen - grants_before, mshr_count));
    end
    $display("miss_behind_hits: round %0d, bank %0d: %0d of %0d MSHRs held, %0d hits served in the %0d cycles before the grant, READ_SHARED %s %0d cycles after it, %0d grants to L1 meanwhile",
             round, bank, mshr_count, mshr_count, hits_waiting, 100 + round, read_active_for(miss) ? "sent" : "not sent",
             waited, l1_grants_seen - grants_before);

    asking_again = 0;
    grant_hold = 0;
    wait_quiet(40, 20000);
  endtask

  task automatic run_miss_behind_hits();
    grant_policy = 1;
    other_core_writes = 0;

    // From an empty cache
    reset_clk();
    cycles(300);
    starved_rounds = 0;
    for (int round = 0; round < 8; round++)
      miss_behind_hits_round(round);
    $display("miss_behind_hits: the miss starved in %0d of 8 rounds", starved_rounds);
  endtask

  // PROBE OF A DIRTY LINE BEHIND PROBES OF ANOTHER BANK
  // Twenty sets hold eight dirty lines each. A miss to each evicts one, and with every WB_GRANT held
  // fifteen victim lines wait and one is free. Probes of absent lines then come one every two
  // cycles in one bank while a probe of a dirty line in another bank needs that line. The stream's
  // probes need no line and a probe line needs no grant, so PROBE_BOUND holds here too.
  localparam int EVICT_SETS = 20;

  logic [39:0] streamed [32];
  bit streaming = 0;

  task automatic stream_probes();
    int next = 0;
    while (streaming) begin
      cycles(1);
      while (dn_queue.size() < 2) begin
        int id = ha_probe(HA_PROBE_SHARED, streamed[next % 32]);
        if (id < 0)
          break;
        next++;
      end
    end
  endtask

  function automatic logic [39:0] evicting_set_line(int index, int tag);
    return make_line(index % BANKS, 30 + index / BANKS, tag);
  endfunction

  task automatic probe_behind_probes_round(int round);
    int probed_bank = round % BANKS;
    int stream_bank = (probed_bank + 1 + round / BANKS) % BANKS;
    logic [39:0] dirty = make_line(probed_bank, 60 + round, 7);
    longint start;
    longint acks_before;
    longint stream_answers;
    int id;
    int waiting;
    int misses_waiting;

    make_dirty(dirty);
    wait_quiet(20);

    // Fifteen evictions wait for WB_GRANT, five more misses behind them
    wb_grant_hold = 1;
    for (int i = 0; i < EVICT_SETS; i++)
      void'(l1_send(L1D, L1_GET_M, evicting_set_line(i, 100 + round)));
    start = cycle;
    while (wbs_active() < VB_LINES - 1 && cycle - start < 3000)
      cycles(1);
    cycles(50);
    waiting = wbs_active();
    misses_waiting = outstanding(L1D);
    if (waiting != VB_LINES - 1)
      fail($sformatf("%0d of %0d writebacks wait for WB_GRANT before the probe stream", waiting, VB_LINES - 1));

    // Stream of absent lines in one bank
    foreach (streamed[i])
      streamed[i] = make_line(stream_bank, 40 + i, 500 + round);
    streaming = 1;
    fork
      stream_probes();
    join_none
    acks_before = probe_acks_seen;
    cycles(60 + round);
    stream_answers = probe_acks_seen - acks_before;
    if (stream_answers < 20)
      fail($sformatf("only %0d probes of bank %0d answered in the %0d cycles before the probe of line %s", stream_answers,
                     stream_bank, 60 + round, hex_line(dirty)));

    // The dirty probe behind it
    acks_before = probe_acks_seen;
    id = ha_probe(HA_PROBE_SHARED, dirty);
    start = cycle;
    if (id < 0)
      fail($sformatf("bench could not probe line %s", hex_line(dirty)));
    else begin
      while (!ha_probes[id].acked && (ha_probes[id].sent == 0 || cycle - ha_probes[id].sent < PROBE_BOUND)
             && cycle - start < 2 * PROBE_BOUND)
        cycles(1);
      if (!ha_probes[id].acked) begin
        starved_rounds++;
        if (starved_rounds == 1)
          fail($sformatf("PROBE_SHARED id %0d to line %s (bank %0d, dirty) taken at cycle %0d not answered within %0d cycles behind probes of bank %0d (%0d of them answered meanwhile, %0d writebacks waiting for WB_GRANT)",
                         id, hex_line(dirty), probed_bank, ha_probes[id].sent, PROBE_BOUND, stream_bank,
                         probe_acks_seen - acks_before, wbs_active()));
      end
      $display("probe_behind_probes: round %0d, bank %0d behind bank %0d: %0d writebacks and %0d misses waiting, %0d stream probes answered in %0d cycles before the probe, %0d while it waited %0d cycles%s",
               round, probed_bank, stream_bank, waiting, misses_waiting, stream_answers, 60 + round,
               probe_acks_seen - acks_before - (ha_probes[id].acked ? 1 : 0),
               ha_probes[id].acked ? probe_ack_cycle[id] - ha_probes[id].sent : cycle - ha_probes[id].sent,
               ha_probes[id].acked ? "" : ", not answered");
    end

    // Stream off, writebacks granted, every set dirty again
    streaming = 0;
    wb_grant_hold = 0;
    wait_quiet(40, 20000);
    for (int i = 0; i < EVICT_SETS; i++)
      void'(l1_send(L1D, L1_PUT_M, evicting_set_line(i, 100 + round)));
    wait_quiet();
  endtask

  task automatic run_probe_behind_probes();
    grant_policy = 1;
    other_core_writes = 0;

    // From an empty cache, eight dirty lines in each set
    reset_clk();
    cycles(300);
    rsp_credits_to_give += 7;
    req_credits_to_give += 7;
    for (int way = 0; way < WAYS; way++)
      for (int i = 0; i < EVICT_SETS; i++)
        void'(l1_send(L1D, L1_GET_M, evicting_set_line(i, 40 + way)));
    wait_quiet(40, 20000);
    for (int way = 0; way < WAYS; way++)
      for (int i = 0; i < EVICT_SETS; i++)
        void'(l1_send(L1D, L1_PUT_M, evicting_set_line(i, 40 + way)));
    wait_quiet(40, 20000);

    starved_rounds = 0;
    for (int round = 0; round < 8; round++)
      probe_behind_probes_round(round);
    $display("probe_behind_probes: the dirty probe starved in %0d of 8 rounds", starved_rounds);
  endtask

  // PROBE OF A DIRTY LINE BESIDE EVICTIONS WAITING FOR AN MSHR
  // Fifteen writebacks wait for WB_GRANT in one bank while misses with dirty victims in two other
  // banks are replayed for want of a victim line. Misses then hold every MSHR, and the writebacks
  // are granted, so all sixteen victim lines are free while the two evictions still wait, now for
  // an MSHR. Probes of dirty lines in the fourth bank must each get a victim line and be answered
  // within PROBE_BOUND, whatever the home agent does with the held grants.
  localparam int EVICTION_SETS = 15;

  task automatic probe_behind_evictions_round(int round);
    int writeback_bank = (2 + round) % BANKS;
    int evicting_bank [2] = '{(1 + round) % BANKS, (3 + round) % BANKS};
    int probed_bank = round % BANKS;
    int tag = 100 + 16 * round;
    logic [39:0] dirty [$];
    logic [39:0] evictions [2];
    logic [39:0] probed [4];
    int ids [4];
    string latencies = "";
    longint start;
    longint released;
    int answered = 0;
    int starved = -1;
    int waiting;
    int held;

    // Dirty lines, no L1 copy
    for (int set = 0; set < EVICTION_SETS; set++)
      for (int way = 0; way < WAYS; way++)
        dirty.push_back(make_line(writeback_bank, 10 + set, tag + way));
    foreach (evicting_bank[i])
      for (int way = 0; way < WAYS; way++)
        dirty.push_back(make_line(evicting_bank[i], 40, tag + way));
    foreach (probed[i]) begin
      probed[i] = make_line(probed_bank, 50 + i, tag);
      dirty.push_back(probed[i]);
    end
    foreach (dirty[i])
      void'(l1_send(L1D, L1_GET_M, dirty[i]));
    wait_quiet(40, 20000);
    foreach (dirty[i])
      void'(l1_send(L1D, L1_PUT_M, dirty[i]));
    wait_quiet(40, 20000);

    // Fifteen writebacks wait for WB_GRANT
    wb_grant_hold = 1;
    for (int set = 0; set < EVICTION_SETS; set++)
      void'(l1_send(L1D, L1_GET_S, make_line(writeback_bank, 10 + set, tag + WAYS)));
    start = cycle;
    while (wbs_active() < VB_LINES - 1 && cycle - start < 3000)
      cycles(1);
    waiting = wbs_active();
    if (waiting != VB_LINES - 1)
      fail($sformatf("%0d of %0d writebacks wait for WB_GRANT before the evictions of banks %0d and %0d", waiting,
                     VB_LINES - 1, evicting_bank[0], evicting_bank[1]));

    // Two evictions short of a victim line
    grant_hold = 1;
    foreach (evictions[i]) begin
      evictions[i] = make_line(evicting_bank[i], 40, tag + WAYS);
      void'(l1_send(L1D, L1_GET_S, evictions[i]));
    end
    cycles(100);
    foreach (evictions[i])
      if (read_active_for(evictions[i]))
        fail($sformatf("miss to line %s sent on ha_req with its dirty victim and one victim line free", hex_line(evictions[i])));

    // Every MSHR held
    for (int i = 0; i < mshr_count; i++)
      void'(l1_send(L1D, L1_GET_S, make_line(writeback_bank, 100 + i, tag)));
    start = cycle;
    while (reads_active() < mshr_count && cycle - start < 2000)
      cycles(1);
    held = reads_active();
    if (held != mshr_count)
      fail($sformatf("%0d of %0d MSHRs held before the writebacks are granted", held, mshr_count));

    // Writebacks granted, every victim line free
    wb_grant_hold = 0;
    start = cycle;
    while (wbs_active() > 0 && cycle - start < 2000)
      cycles(1);
    if (wbs_active() != 0)
      fail($sformatf("%0d writebacks still open %0d cycles after WB_GRANT was released", wbs_active(), cycle - start));
    cycles(20);

    // Dirty probes one after another
    foreach (probed[i]) begin
      ids[i] = ha_probe(HA_PROBE_SHARED, probed[i]);
      if (ids[i] < 0) begin
        fail($sformatf("bench could not probe line %s", hex_line(probed[i])));
        break;
      end
      start = cycle;
      while (!ha_probes[ids[i]].acked && (ha_probes[ids[i]].sent == 0 || cycle - ha_probes[ids[i]].sent < PROBE_BOUND)
             && cycle - start < 2 * PROBE_BOUND)
        cycles(1);
      if (!ha_probes[ids[i]].acked) begin
        starved = i;
        starved_rounds++;
        if (starved_rounds == 1)
          fail($sformatf("PROBE_SHARED id %0d to line %s (bank %0d, dirty, probe %0d of 4) taken at cycle %0d not answered within %0d cycles with all %0d victim lines free while misses with dirty victims in banks %0d and %0d wait for an MSHR (%0d of %0d MSHRs held, %0d writebacks open)",
                         ids[i], hex_line(probed[i]), probed_bank, i + 1, ha_probes[ids[i]].sent, PROBE_BOUND, VB_LINES,
                         evicting_bank[0], evicting_bank[1], reads_active(), mshr_count, wbs_active()));
        break;
      end
      answered++;
      latencies = {latencies, $sformatf(" %0d", probe_ack_cycle[ids[i]] - ha_probes[ids[i]].sent)};
    end

    // Grants released after the probes
    released = cycle;
    grant_hold = 0;
    wait_quiet(40, 20000);
    if (starved >= 0 && ha_probes[ids[starved]].acked)
      latencies = {latencies, $sformatf(", probe %0d taken at cycle %0d answered at cycle %0d, %0d cycles after the grants were released at cycle %0d",
                                        starved + 1, ha_probes[ids[starved]].sent, probe_ack_cycle[ids[starved]],
                                        probe_ack_cycle[ids[starved]] - released, released)};
    else if (starved >= 0)
      latencies = {latencies, $sformatf(", probe %0d taken at cycle %0d never answered", starved + 1, ha_probes[ids[starved]].sent)};
    $display("probe_behind_evictions: round %0d, bank %0d beside evictions of banks %0d and %0d: %0d writebacks granted, %0d of %0d MSHRs held, %0d of 4 probes answered within the bound (cycles to PROBE_ACK:%s)",
             round, probed_bank, evicting_bank[0], evicting_bank[1], waiting, held, mshr_count, answered, latencies);
  endtask

  task automatic run_probe_behind_evictions();
    grant_policy = 1;
    other_core_writes = 0;
    starved_rounds = 0;

    // Each round from an empty cache
    for (int round = 0; round < 4; round++) begin
      reset_clk();
      cycles(300);
      rsp_credits_to_give += 7;
      req_credits_to_give += 7;
      probe_behind_evictions_round(round);
    end
    $display("probe_behind_evictions: a dirty probe starved in %0d of 4 rounds", starved_rounds);
  endtask

  // PROBES OF DIRTY LINES IN THE VICTIM BUFFER
  // Fifteen dirty evictions from all four banks wait for WB_GRANT, and about half of them are
  // probed one at a time. A probed line must give its data once, answer a second probe as absent
  // and end its writeback with WB_CANCEL, while every line not yet probed keeps its data for its
  // own probe or for WB_DATA. Each line is left unprobed in some round, so a probe that cleans
  // another line, or leaves its own dirty, is seen whichever bank and line it concerns.
  task automatic wait_writebacks(int count, string what);
    longint start = cycle;
    while (wbs_active() < count && cycle - start < 500)
      cycles(1);
    if (wbs_active() != count)
      fail($sformatf("%0d of %0d writebacks wait for WB_GRANT after %s", wbs_active(), count, what));
  endtask

  task automatic probe_victim_lines_round(int round);
    int pairs = round + 1;
    int set = 100 + round;
    int misses [BANKS] = '{0, 0, 0, 0};
    logic [39:0] lead [BANKS];
    logic [39:0] held [VB_LINES];
    bit holds [VB_LINES];
    bit probed [VB_LINES];
    string banks = "";
    string probes = "";
    string kind;
    int txns_sent [3];
    int id;
    longint start;

    // Eight dirty ways in one set of each bank, and a clean line for the lead hit
    for (int bank = 0; bank < BANKS; bank++) begin
      lead[bank] = make_line(bank, set + 10, 1);
      void'(l1_send(L1I, L1_GET_S, lead[bank]));
      for (int way = 0; way < WAYS; way++)
        void'(l1_send(L1D, L1_GET_M, make_line(bank, set, 40 + way)));
    end
    wait_quiet(20);
    for (int bank = 0; bank < BANKS; bank++) begin
      l1_drop(L1I, lead[bank]);
      for (int way = 0; way < WAYS; way++)
        void'(l1_send(L1D, L1_PUT_M, make_line(bank, set, 40 + way)));
    end
    wait_quiet(20);
    wb_grant_hold = 1;

    // Paired evictions from the top line down
    // A hit ahead of the pair puts both misses in one issue cycle, and the hub gives the second of
    // two evictions answered together the highest free line. A lone eviction never gets line 15.
    for (int pair = 0; pair < pairs; pair++) begin
      int first = (round + 2 * pair) % BANKS;
      int second = (first + 1) % BANKS;
      int waiting = wbs_active();
      txns_sent[0] = l1_send(L1I, L1_GET_S, lead[first]);
      txns_sent[1] = l1_send(L1D, L1_GET_S, make_line(first, set, 60 + misses[first]));
      txns_sent[2] = l1_send(L1D, L1_GET_S, make_line(second, set, 60 + misses[second]));
      misses[first]++;
      misses[second]++;
      wait_txn(L1I, txns_sent[0]);
      wait_txn(L1D, txns_sent[1]);
      wait_txn(L1D, txns_sent[2]);
      l1_drop(L1I, lead[first]);
      wait_writebacks(waiting + 2, $sformatf("the paired misses of banks %0d and %0d", first, second));
    end

    // Single evictions from the lowest free line up
    for (int i = 2 * pairs; i < VB_LINES - 1; i++) begin
      int bank = (round + i) % BANKS;
      int waiting = wbs_active();
      txns_sent[0] = l1_send(L1D, L1_GET_S, make_line(bank, set, 60 + misses[bank]));
      misses[bank]++;
      wait_txn(L1D, txns_sent[0]);
      wait_writebacks(waiting + 1, $sformatf("a miss of bank %0d", bank));
    end
    cycles(20);

    // Layout, from the victim-buffer index of each WRITEBACK
    foreach (held[v]) begin
      holds[v] = ha_wbs[v].active;
      held[v] = ha_wbs[v].line;
      probed[v] = holds[v] && (v + round) % 2 == 1;
      banks = {banks, holds[v] ? $sformatf("%0d", bank_of(held[v])) : "-"};
    end
    if (!holds[VB_LINES - 1])
      fail($sformatf("bench placed no dirty eviction in victim line %0d with %0d paired misses", VB_LINES - 1, pairs));

    // Each probed line gives its data once
    for (int v = VB_LINES - 1; v >= 0; v--)
      if (probed[v]) begin
        probes = {probes, $sformatf(" %0d", v)};
        kind = "PROBE_INV";
        if (v % 4 < 2)
          kind = "PROBE_SHARED";
        id = ha_probe(v % 4 < 2 ? HA_PROBE_SHARED : HA_PROBE_INV, held[v]);
        if (id < 0) begin
          fail($sformatf("bench could not probe line %s", hex_line(held[v])));
          continue;
        end
        wait_probe(id, 500);
        if (ha_probes[id].result != PROBE_DATA_FOLLOWS)
          fail($sformatf("%s of line %s, dirty in victim line %0d and waiting for WB_GRANT, answered with result %0d, not with its data",
                         kind, hex_line(held[v]), v, ha_probes[id].result));

        id = ha_probe(HA_PROBE_INV, held[v]);
        if (id < 0) begin
          fail($sformatf("bench could not probe line %s again", hex_line(held[v])));
          continue;
        end
        wait_probe(id, 500);
        if (ha_probes[id].result != PROBE_NOT_PRESENT)
          fail($sformatf("second probe of line %s in victim line %0d answered with result %0d, not absent, after the first probe took its data",
                         hex_line(held[v]), v, ha_probes[id].result));
      end

    // Writebacks granted
    wb_grant_hold = 0;
    start = cycle;
    while (wbs_active() > 0 && cycle - start < 2000)
      cycles(1);
    if (wbs_active() != 0)
      fail($sformatf("%0d writebacks still open 2000 cycles after WB_GRANT was released", wbs_active()));
    else
      foreach (held[v])
        if (holds[v] && probed[v] && ha_wbs[v].beats != 0)
          fail($sformatf("writeback of line %s from victim line %0d answered with WB_DATA after a probe took its data",
                         hex_line(held[v]), v));
        else if (holds[v] && !probed[v] && ha_wbs[v].beats != 4)
          fail($sformatf("writeback of line %s from victim line %0d answered with WB_CANCEL, but no probe took its data",
                         hex_line(held[v]), v));
    $display("probe_victim_lines: round %0d: banks of victim lines 0 to 15 %s, probed in order%s", round, banks, probes);
    wait_quiet(40, 20000);
  endtask

  task automatic run_probe_victim_lines();
    grant_policy = 1;
    other_core_writes = 0;

    // From an empty cache
    reset_clk();
    cycles(300);
    rsp_credits_to_give += 7;
    req_credits_to_give += 7;
    for (int round = 0; round < 4; round++)
      probe_victim_lines_round(round);
  endtask
