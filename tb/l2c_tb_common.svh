  // RUN STATE
  longint cycle = 0;
  int errors = 0;
  int max_errors = 10;
  string test_name = "workload";
  int unsigned random_state = 32'h1234_5678;
  int mshr_count = 16;

  event report_now;

  // Mirror of the reset synchronizer
  logic rst_sync1 = 1'b1;
  logic rst_sync2 = 1'b1;
  longint clk_reset_release_cycle = 0;

  function automatic void fail(string message);
    if (errors >= max_errors)
      return;
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // Line trace for debug
  logic [39:0] trace_line = '1;

  function automatic void trace(logic [39:0] line, string text);
    if (line == trace_line)
      $display("trace cycle %0d: %s", cycle, text);
  endfunction

  // LINE ADDRESSES
  function automatic logic [39:0] make_line(int bank, int set, int tag);
    return {30'(tag), 8'(set), 2'(bank)};
  endfunction

  function automatic int bank_of(logic [39:0] line);
    return int'(line[1:0]);
  endfunction

  function automatic int set_of(logic [39:0] line);
    return int'(line[9:2]);
  endfunction

  // LINE VALUES
  // A value carries its line and a version, so a wrong line or a stale copy never compares equal.
  int unsigned version_count = 0;
  logic [511:0] golden [logic [39:0]];
  logic [511:0] memory [logic [39:0]];

  function automatic logic [511:0] make_value(logic [39:0] line, int unsigned version);
    logic [511:0] value;
    for (int beat = 0; beat < 4; beat++)
      value[128*beat +: 128] = {32'(version), 8'(beat), 8'hA5, line, 32'(version * 32'h9E37_79B9) ^ 32'(line[31:0]), 8'h3C};
    return value;
  endfunction

  function automatic logic [511:0] golden_of(logic [39:0] line);
    if (!golden.exists(line))
      golden[line] = make_value(line, 0);
    return golden[line];
  endfunction

  function automatic logic [511:0] memory_of(logic [39:0] line);
    if (!memory.exists(line))
      memory[line] = make_value(line, 0);
    return memory[line];
  endfunction

  function automatic logic [511:0] new_value(logic [39:0] line);
    version_count++;
    golden[line] = make_value(line, version_count);
    return golden[line];
  endfunction

  function automatic string hex_line(logic [39:0] line);
    return $sformatf("%010h", line);
  endfunction

  // SEQUENCER TIMING
  // The sequencer acts at falling edges to stay clear of the monitor.
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask
