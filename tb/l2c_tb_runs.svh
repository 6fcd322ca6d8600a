  // WORKLOAD
  // Read hits alternate between banks 0 and 1, probes to absent lines between banks 2 and 3.
  task automatic run_workload();
    logic [39:0] hits [2][16];
    logic [39:0] absent [2][32];
    int next_hit = 0;
    int next_probe = 0;
    longint grants_start;
    longint acks_start;
    longint window = 1500;
    real rate;
    grant_policy = 1;
    other_core_writes = 0;
    rsp_credits_to_give += 7;
    req_credits_to_give += 7;
    for (int bank = 0; bank < 2; bank++)
      for (int i = 0; i < 16; i++) begin
        hits[bank][i] = make_line(bank, 10 + i, 5);
        void'(l1_send(L1I, L1_GET_S, hits[bank][i]));
      end
    for (int bank = 0; bank < 2; bank++)
      for (int i = 0; i < 32; i++)
        absent[bank][i] = make_line(bank + 2, 40 + i, 9);
    wait_quiet();

    fork
      begin
        repeat (400 + window + 100) begin
          cycles(1);
          while (req_queue.size() < 3) begin
            void'(l1_send(L1I, L1_GET_S, hits[next_hit % 2][(next_hit / 2) % 16]));
            next_hit++;
          end
          while (dn_queue.size() < 2) begin
            int id = ha_probe(HA_PROBE_SHARED, absent[next_probe % 2][(next_probe / 2) % 32]);
            if (id < 0)
              break;
            next_probe++;
          end
        end
      end
      begin
        cycles(400);
        grants_start = l1_grants_seen;
        acks_start = probe_acks_seen;
        cycles(int'(window));
        rate = real'((l1_grants_seen - grants_start) + (probe_acks_seen - acks_start)) / real'(window);
        $display("workload: %0d L1 grants and %0d probe answers in %0d cycles", l1_grants_seen - grants_start,
                 probe_acks_seen - acks_start, window);
        figure("lookups_per_cycle", rate, 0);
      end
    join
    wait_quiet();
  endtask

  // LATENCY
  task automatic run_latency();
    logic [39:0] line;
    longint request_worst = 0;
    longint probe_worst = 0;
    grant_policy = 1;
    other_core_writes = 0;
    for (int bank = 0; bank < BANKS; bank++)
      request(L1I, L1_GET_S, make_line(bank, 33, 7));
    wait_quiet();

    // Read hits
    for (int bank = 0; bank < BANKS; bank++) begin
      request(L1I, L1_GET_S, make_line(bank, 33, 7));
      wait_quiet(20);
      $display("latency: read hit in bank %0d, %0d cycles to da_cmd", bank, request_latency_last);
      if (request_latency_last > request_worst)
        request_worst = request_latency_last;
      request(L1D, L1_GET_S, make_line(bank, 33, 7));
      wait_quiet(20);
      $display("latency: L1D read hit in bank %0d, %0d cycles", bank, request_latency_last);
      if (request_latency_last > request_worst)
        request_worst = request_latency_last;
      request(L1I, L1_GET_S, make_line(bank, 33, 7));
      wait_quiet(20);
      $display("latency: second L1I read hit in bank %0d, %0d cycles", bank, request_latency_last);
      if (request_latency_last > request_worst)
        request_worst = request_latency_last;
    end

    // Absent, dirty and clean probes
    line = make_line(2, 90, 3);
    probe(HA_PROBE_SHARED, line);
    $display("latency: probe of an absent line answered in %0d cycles", probe_latency_last);
    probe_worst = probe_latency_last;
    wait_quiet(20);
    line = make_line(3, 91, 4);
    make_dirty(line);
    wait_quiet(20);
    probe_data_latency_max = 0;
    probe(HA_PROBE_SHARED, line);
    $display("latency: probe of a dirty line answered in %0d cycles, its last data beat after %0d", probe_latency_last,
             probe_data_latency_max);
    if (probe_latency_last > probe_worst)
      probe_worst = probe_latency_last;
    wait_quiet(20);
    probe(HA_PROBE_SHARED, line);
    $display("latency: probe of a clean line answered in %0d cycles", probe_latency_last);
    if (probe_latency_last > probe_worst)
      probe_worst = probe_latency_last;
    wait_quiet(20);
    probe(HA_PROBE_INV, line);
    if (probe_latency_last > probe_worst)
      probe_worst = probe_latency_last;
    wait_quiet(20);
    figure("request_latency_cycles", real'(request_worst));
    figure("probe_latency_cycles", real'(probe_worst));
  endtask

  // MBIST
  task automatic bist_run(output longint run_cycles, input bit expect_fail, input logic [31:0] fail_mask,
                          input int fail_address [22]);
    logic [31:0] status;
    real start_ns;
    int polls = 0;
    ahb_write(REG_BIST_CTRL, 32'h1);
    start_ns = last_write_done_ns;
    // Status right behind the start
    ahb_read(REG_BIST_STATUS, status);
    if (status[1:0] != 2'b00)
      fail($sformatf("BIST_STATUS read %0b right after a start", status[1:0]));
    do begin
      ahb_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[0] && polls < 4000);
    run_cycles = longint'(($realtime - hclk_period_ns / 2.0 - start_ns) / period_ns + 0.999);
    if (!status[0]) begin
      fail("BIST run never finished");
      return;
    end
    if (status[1] != expect_fail)
      fail($sformatf("BIST_STATUS fail bit %0d, expected %0d", status[1], expect_fail));
    ahb_expect(REG_BIST_FAIL, fail_mask, 32'h003F_FFFF);
    for (int k = 0; k < 22; k++)
      if (fail_mask[k])
        ahb_expect(REG_BIST_ADDR + 12'(4 * k), 32'(fail_address[k]), 32'hFF);
  endtask

  task automatic run_mbist();
    longint first_run;
    longint second_run;
    longint unused;
    int addresses [22];
    logic [39:0] line;
    int reads_before;
    grant_policy = 1;
    other_core_writes = 0;
    foreach (addresses[k])
      addresses[k] = 0;
    for (int i = 0; i < 8; i++)
      request(L1I, L1_GET_S, make_line(i % 4, 60 + i, 2));
    wait_quiet();
    l1_clear();
    ahb_expect(REG_BIST_STATUS, 32'h0, 32'h3);

    bist_run(first_run, 0, 32'h0, addresses);
    $display("mbist: first run took %0d cycles", first_run);
    ahb_write(REG_BIST_CTRL, 32'h0);
    ahb_expect(REG_BIST_CTRL, 32'h0, 32'h1);

    // Second run with two faults
    inject_fault(0, bank_scope[2], sram_scope[1], 8'h5A, 7, 1'b1);
    inject_fault(1, "", vb_scope[1], 6'h21, 3, 1'b0);
    addresses[11] = 8'h5A;
    addresses[21] = 8'h21;
    bist_run(second_run, 1, (32'h1 << 11) | (32'h1 << 21), addresses);
    $display("mbist: second run took %0d cycles", second_run);
    l2c_fault_pkg::clear_all();
    ahb_write(REG_BIST_CTRL, 32'h0);
    figure("mbist_cycles", real'(first_run > second_run ? first_run : second_run));

    // Faults in the other banks and the low victim-buffer half
    foreach (addresses[k])
      addresses[k] = 0;
    inject_fault(0, bank_scope[0], sram_scope[4], 8'hC3, 40, 1'b0);
    inject_fault(1, bank_scope[1], sram_scope[0], 8'h07, 62, 1'b1);
    addresses[4] = 8'hC3;
    addresses[5] = 8'h07;
    bist_run(unused, 1, (32'h1 << 4) | (32'h1 << 5), addresses);
    l2c_fault_pkg::clear_all();
    ahb_write(REG_BIST_CTRL, 32'h0);
    inject_fault(0, bank_scope[3], sram_scope[3], 8'hFE, 17, 1'b1);
    inject_fault(1, "", vb_scope[0], 6'h3F, 0, 1'b0);
    addresses[18] = 8'hFE;
    addresses[20] = 8'h3F;
    bist_run(unused, 1, (32'h1 << 18) | (32'h1 << 20), addresses);
    l2c_fault_pkg::clear_all();
    ahb_write(REG_BIST_CTRL, 32'h0);

    // Two failing words in one macro, of which the first is reported
    inject_fault(0, bank_scope[0], sram_scope[2], 8'h10, 5, 1'b1);
    inject_fault(1, bank_scope[0], sram_scope[2], 8'h80, 33, 1'b1);
    addresses[2] = 8'h10;
    bist_run(unused, 1, 32'h1 << 2, addresses);
    l2c_fault_pkg::clear_all();
    ahb_write(REG_BIST_CTRL, 32'h0);

    // A clean run after failing ones must pass
    bist_run(unused, 0, 32'h0, addresses);
    ahb_write(REG_BIST_CTRL, 32'h0);

    // Lines lost to the run
    reads_before = reads_seen;
    for (int i = 0; i < 8; i++)
      request(L1I, L1_GET_S, make_line(i % 4, 60 + i, 2));
    wait_quiet();
    if (reads_seen - reads_before != 8)
      fail($sformatf("%0d of 8 lines filled before the BIST run missed after it", reads_seen - reads_before));

    // Traffic after the runs
    make_pool(4'b1111, 1, 9);
    random_traffic(1500);
    flush_and_check();
  endtask

  // AHB REGISTERS
  task automatic run_ahb();
    logic [31:0] data;
    make_pool(4'b0110, 2, 9);
    fork
      random_traffic(3000);
      begin
        ahb_expect(REG_ID, ID_VALUE);
        ahb_expect(REG_SLICE_INFO, 32'(mshr_count), 32'h1F);
        ahb_expect(REG_BIST_STATUS, 32'h0, 32'h3);
        ahb_expect(REG_ERROR_STATUS, 32'h0, 32'h1);
        ahb_write(REG_ID, 32'hFFFF_FFFF);
        ahb_expect(REG_ID, ID_VALUE);
        ahb_write(REG_SLICE_INFO, 32'h0);
        ahb_expect(REG_SLICE_INFO, 32'(mshr_count), 32'h1F);
        ahb_write(REG_ERROR_STATUS, 32'h1);
        ahb_expect(REG_ERROR_STATUS, 32'h0, 32'h1);
        ahb_expect(12'h040, 32'h0);
        ahb_expect(12'h07C, 32'h0);
        ahb_expect(12'h088, 32'h0);
        ahb_expect(12'h100, 32'h0);
        ahb_expect(12'hFFC, 32'h0);
        for (int k = 0; k < 22; k++) begin
          ahb_read(REG_BIST_ADDR + 12'(4 * k), data);
        end
        ahb_expect(REG_BIST_CTRL, 32'h0, 32'h1);

        // Words one address bit away from BIST_CTRL must not start a run
        for (int bit_index = 2; bit_index < 12; bit_index++) begin
          ahb_write(REG_BIST_CTRL ^ 12'(1 << bit_index), 32'hFFFF_FFFF);
          ahb_expect(REG_BIST_CTRL, 32'h0, 32'h1);
        end
        ahb_expect(REG_ID, ID_VALUE);
        ahb_expect(REG_SLICE_INFO, 32'(mshr_count), 32'h1F);
      end
    join
    flush_and_check();
  endtask

  // CLK RESET ALONE
  // Valid stays high on l1_req, l1_wb and ha_dn as the reset asserts.
  // The probes go out a few cycles ahead, so that their credits come back as the reset takes effect.
  task automatic hold_links_and_reset_clk(int lead = 0);
    for (int i = 0; i < 4; i++)
      void'(ha_probe(HA_PROBE_SHARED, make_line(i, 201, 1 + lead)));
    cycles(lead);
    for (int i = 0; i < 4; i++)
      void'(l1_send(L1I, L1_GET_S, make_line(i, 200, 1)));
    wb_queue.push_back('{kind: WB_ACK, source: 1'(L1I), line: make_line(0, 200, 1), data: '0});
    for (int i = 0; i < 4; i++)
      void'(ha_probe(HA_PROBE_SHARED, make_line(i, 202, 1 + lead)));
    check_first_access = 1;
    reset_clk();
    if (check_first_access)
      fail("first access after the clk reset was not checked");
  endtask

  task automatic run_reset_clk();
    logic [31:0] status;
    logic [39:0] line;
    longint start;
    int reads_before;
    grant_policy = 0;
    make_pool(4'b1111, 2, 9);
    rsp_stalls = 1;

    // Mid-traffic, AHB read in reset
    for (int lead = 0; lead < 16; lead++) begin
      random_traffic(300);
      fork
        hold_links_and_reset_clk(lead);
        begin
          cycles(lead + 3);
          ahb_expect(REG_ID, ID_VALUE);
        end
      join
    end
    random_traffic(1500);
    flush_and_check();

    // After a BIST run, start left at 1
    l1_clear();
    bist_run(start, 0, 32'h0, '{default: 0});
    random_traffic(600);
    hold_links_and_reset_clk();
    ahb_expect(REG_BIST_CTRL, 32'h1, 32'h1);
    ahb_expect(REG_BIST_STATUS, 32'h0, 32'h3);
    start = cycle;
    random_traffic(800);
    flush_and_check();
    if (cycle - start > 3000)
      fail("traffic after the clk reset was held up, as if a BIST run had started");
    cycles(3000 - int'(cycle - start) > 0 ? 3000 - int'(cycle - start) : 1);
    ahb_expect(REG_BIST_STATUS, 32'h0, 32'h3);
    ahb_write(REG_BIST_CTRL, 32'h0);

    // Tag parity error
    rsp_stalls = 0;
    grant_policy = 1;
    line = make_line(1, 150, 6);
    ahb_expect(REG_ERROR_STATUS, 32'h0, 32'h1);
    request(L1I, L1_GET_S, line);
    wait_quiet();
    inject_fault(0, bank_scope[1], sram_scope[0], 150, 0, 1'b1);
    l1_drop(L1I, line);
    request(L1I, L1_GET_S, line);
    wait_quiet();
    ahb_expect(REG_ERROR_STATUS, 32'h1, 32'h1);
    l2c_fault_pkg::clear_all();
    reset_clk();
    cycles(300);
    ahb_expect(REG_ERROR_STATUS, 32'h0, 32'h1);
    request(L1I, L1_GET_S, line);
    request(L1I, L1_GET_S, make_line(1, 150, 7));
    wait_quiet();

    // State parity error, one faulty read of a reserved bit
    line = make_line(0, 151, 6);
    request(L1I, L1_GET_S, line);
    wait_quiet();
    inject_fault(0, bank_scope[0], sram_scope[4], 151, 62, 1'b1, 1);
    l1_drop(L1I, line);
    reads_before = reads_seen;
    request(L1I, L1_GET_S, line);
    wait_quiet();
    if (reads_seen - reads_before != 1)
      fail($sformatf("line %s was read %0d times after its state word failed parity, not once", hex_line(line),
                     reads_seen - reads_before));
    ahb_expect(REG_ERROR_STATUS, 32'h1, 32'h1);
    l2c_fault_pkg::clear_all();
  endtask

  // HCLK RESET ALONE
  task automatic run_reset_hclk();
    logic [31:0] data;
    logic [39:0] kept [8];
    int reads_before;
    longint unused;
    grant_policy = 0;
    make_pool(4'b1111, 2, 9);
    rsp_stalls = 1;

    // Mid-traffic, AHB read held across
    fork
      random_traffic(2500);
      begin
        cycles(500);
        fork
          reset_hclk();
          begin
            repeat (2) @(negedge hclk);
            ahb_expect(REG_ID, ID_VALUE);
            if (last_access_hcycle != hclk_release_cycle + 1)
              fail($sformatf("AHB access taken %0d hclk cycles after the reset ended, not 1",
                             last_access_hcycle - hclk_release_cycle));
          end
        join
        ahb_expect(REG_BIST_CTRL, 32'h0, 32'h1);
        ahb_expect(REG_BIST_STATUS, 32'h0, 32'h3);
      end
    join
    flush_and_check();

    // After a BIST run, lines kept
    l1_clear();
    bist_run(unused, 0, 32'h0, '{default: 0});
    grant_policy = 1;
    for (int i = 0; i < 8; i++) begin
      kept[i] = make_line(i % 4, 180 + i, 3);
      void'(l1_send(L1I, L1_GET_S, kept[i]));
    end
    wait_quiet();
    make_pool(4'b1111, 1, 9);
    fork
      random_traffic(1200);
      begin
        cycles(300);
        reset_hclk();
      end
    join
    wait_quiet();
    ahb_expect(REG_BIST_CTRL, 32'h0, 32'h1);
    ahb_expect(REG_BIST_STATUS, 32'h0, 32'h3);
    reads_before = reads_seen;
    for (int i = 0; i < 8; i++) begin
      l1_drop(L1I, kept[i]);
      request(L1I, L1_GET_S, kept[i]);
    end
    if (reads_seen != reads_before)
      fail($sformatf("%0d lines filled before the hclk reset were lost", reads_seen - reads_before));
    cycles(3000);
    ahb_expect(REG_BIST_STATUS, 32'h0, 32'h3);
    flush_and_check();
  endtask

  // CLK RESET WITH ARRAY BEATS OWED
  // The arrays are not reset with the slice, so a line read before the reset arrives after it and
  // must be dropped. Two dirty probes follow, so that beats landing in the wrong victim-buffer line
  // show as wrong data rather than only as a missing line.
  localparam int PROBE_DATA_BOUND = 300;   // 60 cycles of array latency and about 20 more to ha_rsp

  task automatic wait_slice_read(longint reads_before, int limit = 300);
    longint start = cycle;
    while (array_slice_reads == reads_before && cycle - start < limit)
      cycles(1);
    if (array_slice_reads == reads_before)
      fail($sformatf("no READ_TO_SLICE within %0d cycles of a dirty probe", limit));
  endtask

  // Dirty in the slice, with L1I's inclusion bit left from a silent drop
  task automatic fill_modified(logic [39:0] line);
    forced_grant = HA_GRANT_M;
    request(L1I, L1_GET_S, line);
    forced_grant = 0;
    l1_drop(L1I, line);
  endtask

  task automatic run_reset_clk_beats();
    logic [39:0] lines [2];
    int delays [4] = '{0, 6, 3, 1};
    int lengths [4] = '{4, 8, 6, 5};
    lines[0] = make_line(0, 40, 1);
    lines[1] = make_line(1, 41, 1);
    grant_policy = 1;
    other_core_writes = 0;
    array_extra_latency = 30 - DA_READ_LATENCY;
    array_latency_spread = 30;
    array_keeps_reads = 1;

    foreach (delays[round]) begin
      int ids [2];
      longint start;
      longint reads_before;
      int errors_before = errors;

      // Dirty in the slice alone, way 0 of an empty set
      make_dirty(lines[0]);
      wait_quiet(20);
      if (way_of(lines[0]) != 0)
        fail($sformatf("line %s filled into way %0d of an empty set", hex_line(lines[0]), way_of(lines[0])));

      // Reset while the probe's beats are owed
      reads_before = array_slice_reads;
      ids[0] = ha_probe(HA_PROBE_SHARED, lines[0]);
      wait_slice_read(reads_before);
      cycles(delays[round]);
      reset_clk(lengths[round]);
      if (array_reads.size() == 0)
        fail("array beats owed before the clk reset were all sent during it");

      // Filled in M again after the state clear, then probed back to back
      cycles(300);
      foreach (lines[i])
        fill_modified(lines[i]);
      wait_quiet(20);
      foreach (lines[i])
        ids[i] = ha_probe(HA_PROBE_SHARED, lines[i]);
      start = cycle;
      while ((ha_probes[ids[0]].active || ha_probes[ids[1]].active) && cycle - start < PROBE_DATA_BOUND)
        cycles(1);

      // Each header with data is followed by its four beats
      foreach (ids[i]) begin
        if (!ha_probes[ids[i]].acked)
          fail($sformatf("PROBE_SHARED id %0d to line %s after a clk reset (%0d cycles low, %0d after READ_TO_SLICE) not answered within %0d cycles",
                         ids[i], hex_line(lines[i]), lengths[round], delays[round], PROBE_DATA_BOUND));
        else if (ha_probes[ids[i]].result != PROBE_DATA_FOLLOWS)
          fail($sformatf("PROBE_SHARED id %0d to line %s in M answered with result %0d, not 2", ids[i], hex_line(lines[i]),
                         ha_probes[ids[i]].result));
        else if (ha_probes[ids[i]].active)
          fail($sformatf("PROBE_ACK id %0d to line %s with data after a clk reset (%0d cycles low, %0d after READ_TO_SLICE) followed by %0d of 4 PROBE_DATA beats in %0d cycles",
                         ids[i], hex_line(lines[i]), lengths[round], delays[round], ha_probes[ids[i]].beats, PROBE_DATA_BOUND));
      end

      // One failing round is enough, and the next reset clears what it left
      if (errors > errors_before) begin
        fail($sformatf("beats owed by the arrays across a clk reset (%0d cycles low, %0d after READ_TO_SLICE) were not dropped: the next dirty probes did not send their own lines",
                       lengths[round], delays[round]));
        reset_clk();
        cycles(300);
        break;
      end
      foreach (lines[i])
        probe(HA_PROBE_INV, lines[i]);
      wait_quiet();
    end
    array_keeps_reads = 0;
    array_extra_latency = 0;
    array_latency_spread = 0;
  endtask

  // HCLK RESET DURING A BIST RUN
  task automatic run_reset_hclk_bist();
    int lengths [3] = '{6, 17, 30};
    int offsets [3] = '{400, 1300, 2200};
    logic [31:0] status;
    longint unused;
    foreach (lengths[round]) begin
      longint start;
      longint release_at;
      bit reported = 0;

      // Run going, then hresetn low
      ahb_write(REG_BIST_CTRL, 32'h1);
      start = cycle;
      cycles(offsets[round]);
      reset_hclk(lengths[round]);
      release_at = cycle;
      ahb_expect(REG_BIST_CTRL, 32'h0, 32'h1);

      // The old run ends unseen
      while (cycle - start < 4000) begin
        ahb_read(REG_BIST_STATUS, status);
        if (status[0] && !reported) begin
          fail($sformatf("BIST_STATUS done read 1 at cycle %0d, %0d cycles after an hclk reset of %0d hclk cycles, with no run started since",
                         cycle, cycle - release_at, lengths[round]));
          reported = 1;
        end
      end

      // A new run reports
      bist_run(unused, 0, 32'h0, '{default: 0});
      ahb_write(REG_BIST_CTRL, 32'h0);
    end
  endtask

  // START WRITTEN AS THE OLD RUN ENDS
  // A run begins, hresetn goes low during it, and start is written again near the time at which
  // that run's done would have been read, at every hclk cycle from START_LEAD clk cycles before it,
  // with BIST_STATUS read at every hclk edge behind the write. A run that the write starts takes at
  // least 10 x 256 cycles, so a done within the watch belongs to the run begun before the reset.
  // Every point but the first stops the new run with a clk reset, which keeps the sweep short.
  localparam int START_LEAD = 26;
  localparam int START_WATCH = 60;   // past the old run's done read, which covers its end and the view's sync

  // Clock period as simulated
  real clk_period_seen_ns = 0.0;
  real clk_rise_ns = 0.0;

  always @(posedge clk) begin
    clk_period_seen_ns = $realtime - clk_rise_ns;
    clk_rise_ns = $realtime;
  end

  task automatic run_reset_hclk_start();
    longint run_cycles;
    longint seen;
    logic [31:0] status;
    real nominal_ns = hclk_period_ns;

    // The bench's clocks drift by about 2 ps an hclk cycle, about 3 ns from one point to the next, so
    // a step of one hclk cycle against the old run's end could jump a window of that width. With
    // hclk at exactly twice the clk period every point starts at one phase, and the writes step by
    // exactly one hclk cycle.
    hclk_period_ns = 2.0 * clk_period_seen_ns;
    ahb_write(REG_BIST_CTRL, 32'h0);
    bist_run(run_cycles, 0, 32'h0, '{default: 0});
    ahb_write(REG_BIST_CTRL, 32'h0);

    for (int step = 0; step <= START_LEAD / 2; step++) begin
      longint start;
      longint start_hcycle;
      longint written;
      int offset = 20 + (97 * step) % 381;
      int length = 6 + (7 * step) % 25;

      // Run going, then hresetn low
      ahb_write(REG_BIST_CTRL, 32'h1);
      start = cycle;
      start_hcycle = hclk_cycle;
      cycles(offset);
      reset_hclk(length);

      // Start again, status read back to back
      do
        @(negedge hclk);
      while (hclk_cycle < start_hcycle + (run_cycles - START_LEAD) / 2 + step - 3);   // a write takes effect at the third hclk edge
      ahb_write(REG_BIST_CTRL, 32'h1);
      written = cycle;
      ahb_read_stream(REG_BIST_STATUS, int'(start + run_cycles + START_WATCH - cycle) / 2, 32'h1, seen);
      if (seen >= 0)
        fail($sformatf("BIST_STATUS done read 1 at cycle %0d, %0d cycles after start was written %0d cycles before the done of a run begun before an hclk reset of %0d hclk cycles would have read, so before the run that the write started could end",
                       seen, seen - written, start + run_cycles - written, length));
      $display("reset_hclk_start: hresetn low %0d hclk cycles from %0d cycles into the run, start written %0d cycles before its done would read: done %s",
               length, offset, start + run_cycles - written,
               seen >= 0 ? $sformatf("read 1 after %0d cycles", seen - written) : "read 0");

      // The first write, well inside the old run, starts a run as soon as that one ends
      if (step == 0) begin
        do
          ahb_read(REG_BIST_STATUS, status);
        while (!status[0] && cycle - start < 3 * run_cycles);
        if (!status[0])
          fail($sformatf("start written %0d cycles before the end of a run begun before an hclk reset started no run",
                         start + run_cycles - written));
        else if (cycle - start > 2 * run_cycles + START_WATCH)
          fail($sformatf("run started by a write during the old run read done %0d cycles after the old run began, later than two runs of %0d",
                         cycle - start, run_cycles));
        else if (status[1])
          fail("run started by a write during the old run reported a failing macro");
        $display("reset_hclk_start: the run started by that write read done %0d cycles after the old run began", cycle - start);
      end
      else begin
        reset_clk();
        cycles(300);
      end
      ahb_write(REG_BIST_CTRL, 32'h0);
    end
    hclk_period_ns = nominal_ns;
  endtask

  // STRESS
  task automatic run_stress();
    make_pool(4'b1111, 2, 10);
    rsp_stalls = 1;
    wb_gap_percent = 20;
    req_gap_percent = 10;
    array_random_latency = 1;
    grant_delay_max = 20;
    wb_grant_delay_max = 20;
    random_traffic(6000);
    flush_and_check();
    // Hot sets
    make_pool(4'b1111, 1, 12);
    request_percent = 80;
    probe_percent = 25;
    random_traffic(3000);
    flush_and_check();
  endtask

  `include "l2c_tb_directed.svh"
  `include "l2c_tb_serial.svh"
