  // MACRO NAMES FOR FAULT INJECTION
  string bank_scope [BANKS] = '{"u_bank0", "u_bank1", "u_bank2", "u_bank3"};
  string sram_scope [5] = '{"sram[0]", "sram[1]", "sram[2]", "sram[3]", "sram[4]"};
  string vb_scope [2] = '{"data_lo", "data_hi"};

  function automatic void inject_fault(int slot, string bank, string macro, int address, int bit_index, bit value,
                                       int reads = -1);
    l2c_fault_pkg::faults[slot].enable = 1;
    l2c_fault_pkg::faults[slot].scope_bank = bank;
    l2c_fault_pkg::faults[slot].scope_macro = macro;
    l2c_fault_pkg::faults[slot].address = address;
    l2c_fault_pkg::faults[slot].bit_index = bit_index;
    l2c_fault_pkg::faults[slot].stuck_value = value;
    l2c_fault_pkg::faults[slot].reads_left = reads;
  endfunction

  // RESETS
  task automatic reset_clk(int low_cycles = 6);
    @(negedge clk);
    #(period_ns / 5.0);
    rst_n = 1'b0;
    cycles(low_cycles);
    #(period_ns / 5.0);
    rst_n = 1'b1;
    cycles(4);
  endtask

  task automatic reset_hclk(int low_cycles = 5);
    @(negedge hclk);
    #(hclk_period_ns / 5.0);
    hresetn = 1'b0;
    repeat (low_cycles) @(negedge hclk);
    #(hclk_period_ns / 5.0);
    hresetn = 1'b1;
  endtask

  // BASIC TRANSACTIONS
  task automatic wait_txn(int source, int txn, int limit = 4000);
    longint start = cycle;
    while (txns[source][txn].active) begin
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("L1%s transaction %0d for line %s not complete after %0d cycles", source ? "D" : "I", txn,
                       hex_line(txns[source][txn].line), limit));
        -> report_now;
        return;
      end
    end
  endtask

  task automatic wait_probe(int id, int limit = 4000);
    longint start = cycle;
    if (id < 0)
      return;
    while (ha_probes[id].active) begin
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("probe %0d of line %s not answered after %0d cycles", id, hex_line(ha_probes[id].line), limit));
        -> report_now;
        return;
      end
    end
  endtask

  task automatic request(int source, bit [1:0] op, logic [39:0] line);
    int txn = l1_send(source, op, line);
    wait_txn(source, txn);
  endtask

  task automatic probe(bit [2:0] kind, logic [39:0] line);
    int id = ha_probe(kind, line);
    if (id < 0)
      fail($sformatf("bench could not probe line %s", hex_line(line)));
    wait_probe(id);
  endtask

  // Dirty in the slice alone
  task automatic make_dirty(logic [39:0] line);
    request(L1D, L1_GET_M, line);
    request(L1D, L1_PUT_M, line);
  endtask

  // RANDOM TRAFFIC
  logic [39:0] pool [$];

  function automatic void make_pool(int banks_mask, int sets, int tags);
    pool.delete();
    for (int bank = 0; bank < BANKS; bank++)
      if (banks_mask[bank])
        for (int set = 0; set < sets; set++)
          for (int tag = 1; tag <= tags; tag++)
            pool.push_back(make_line(bank, 3 + 70 * set, tag));
  endfunction

  int l1_limit = 10;
  int probe_limit = 6;
  int request_percent = 60;
  int probe_percent = 15;

  function automatic void random_step();
    logic [39:0] line;
    if (chance(request_percent) && outstanding(L1I) < l1_limit) begin
      line = pool[random_below(pool.size())];
      if (pending_of(L1I, line) == 0) begin
        if (state_of(L1I, line) == L1_SHARED && chance(50))
          l1_drop(L1I, line);
        else
          void'(l1_send(L1I, L1_GET_S, line));
      end
    end
    if (chance(request_percent) && outstanding(L1D) < l1_limit) begin
      line = pool[random_below(pool.size())];
      if (pending_of(L1D, line) == 0)
        case (state_of(L1D, line))
          L1_INVALID: void'(l1_send(L1D, chance(60) ? L1_GET_M : L1_GET_S, line));
          L1_SHARED:
            if (chance(30))
              l1_drop(L1D, line);
            else
              void'(l1_send(L1D, L1_GET_M, line));
          default:
            if (chance(40))
              void'(l1_send(L1D, L1_PUT_M, line));
        endcase
    end
    if (chance(probe_percent) && probes_active() < probe_limit) begin
      line = pool[random_below(pool.size())];
      void'(ha_probe(chance(60) ? HA_PROBE_INV : HA_PROBE_SHARED, line));
    end
  endfunction

  // A process of its own, so that random_step is built once
  int random_cycles_left = 0;

  always @(negedge clk)
    if (random_cycles_left > 0) begin
      random_cycles_left--;
      random_step();
    end

  task automatic random_traffic(int count);
    random_cycles_left = count;
    while (random_cycles_left > 0)
      cycles(1);
  endtask

  // Probe every line away and compare memory
  task automatic flush_and_check();
    bit writes = other_core_writes;
    other_core_writes = 0;
    wait_quiet();
    foreach (golden[line]) begin
      int id = -1;
      while (id < 0) begin
        id = ha_probe(HA_PROBE_INV, line);
        if (id < 0)
          cycles(1);
      end
      while (probes_active() >= 8)
        cycles(1);
    end
    wait_quiet();
    foreach (golden[line])
      if (memory_of(line) !== golden[line])
        fail($sformatf("line %s lost its last value", hex_line(line)));
    other_core_writes = writes;
  endtask

  // FIGURES
  function automatic void figure(string name, real value, bit whole = 1);
    if (whole)
      $display("FIGURE %s %0d", name, longint'(value));
    else
      $display("FIGURE %s %.2f", name, value);
  endfunction

  // INITIAL RESET
  task automatic start_up();
    logic [31:0] info;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(period_ns * 7.3);
    rst_n = 1'b1;
    hresetn = 1'b1;
    cycles(8);
    ahb_read(REG_SLICE_INFO, info);
    mshr_count = int'(info[4:0]);
    if (mshr_count < 12 || mshr_count > 24) begin
      fail($sformatf("SLICE_INFO gives MSHR_COUNT %0d, outside 12 to 24", mshr_count));
      mshr_count = 16;
    end
  endtask

  `include "l2c_tb_runs.svh"

  // WATCHDOG
  longint cycle_limit = 150000;

  initial begin
    void'($value$plusargs("cycles=%d", cycle_limit));
    forever begin
      cycles(1000);
      if (cycle > cycle_limit) begin
        $display("BENCH FAIL cycle %0d: watchdog, run %s did not finish", cycle, test_name);
        -> report_now;
        #1 $finish;
      end
    end
  end

  // MAIN SEQUENCE
  initial begin
    automatic int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_line=%h", trace_line));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    l2c_fault_pkg::clear_all();
    start_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "mbist": run_mbist();
      "ahb": run_ahb();
      "reset_clk": begin
        run_reset_clk();
        run_reset_clk_beats();
      end
      "reset_hclk": begin
        run_reset_hclk();
        run_reset_hclk_bist();
        run_reset_hclk_start();
      end
      "serial": run_serial();
      "races": begin
        run_races();
        run_backinv_livelock();
        run_probe_victim_lines();
      end
      "limits": begin
        run_evict_starve();
        run_limits();
        run_probe_starve();
        run_miss_behind_hits();
        run_probe_behind_probes();
        run_probe_behind_evictions();
      end
      "stress": run_stress();
      "probe_starve": run_probe_starve();
      "reset_clk_beats": run_reset_clk_beats();
      "backinv_livelock": run_backinv_livelock();
      "reset_hclk_bist": run_reset_hclk_bist();
      "reset_hclk_start": run_reset_hclk_start();
      "evict_starve": run_evict_starve();
      "miss_behind_hits": run_miss_behind_hits();
      "probe_behind_probes": run_probe_behind_probes();
      "probe_behind_evictions": run_probe_behind_evictions();
      "probe_victim_lines": run_probe_victim_lines();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    if (transfers_in_reset != 0)
      fail("transfers were offered during a reset");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
