  // SERIAL CASES FROM THE REFERENCE MODEL
  // A case file holds a transaction word, the message words it must cause and an end word, in turn.
  localparam int CASE_WORDS = 8192;
  localparam bit [3:0] WORD_TXN = 4'h1;
  localparam bit [3:0] WORD_MESSAGE = 4'h2;
  localparam bit [3:0] WORD_END = 4'h3;
  localparam bit [3:0] WORD_EOF = 4'h4;
  localparam bit [3:0] CH_L1_RSP = 4'h1;
  localparam bit [3:0] CH_HA_REQ = 4'h2;
  localparam bit [3:0] CH_HA_RSP = 4'h3;
  localparam bit [3:0] CH_DA_CMD = 4'h4;
  localparam int OP_DROP = 5;

  bit serial_recording = 0;
  logic [63:0] serial_seen [$];

  function automatic logic [63:0] message_word(bit [3:0] channel, logic [47:0] body);
    return {WORD_MESSAGE, channel, 8'h0, body};
  endfunction

  function automatic void serial_observe_l1(logic [79:0] message);
    if (serial_recording)
      serial_seen.push_back(message_word(CH_L1_RSP, {message[L1RSP_LINE +: 40], 4'h0, message[L1RSP_DST], message[L1RSP_OP +: 3]}));
  endfunction

  function automatic void serial_observe_request(logic [63:0] message);
    if (serial_recording)
      serial_seen.push_back(message_word(CH_HA_REQ, {message[HAREQ_LINE +: 40], 6'h0, message[HAREQ_KIND +: 2]}));
  endfunction

  function automatic void serial_observe_response(logic [143:0] message);
    bit [1:0] kind = message[HARSP_KIND +: 2];
    int id = int'(message[HARSP_ID +: 8]);
    logic [39:0] line;
    if (!serial_recording)
      return;
    case (kind)
      HA_PROBE_ACK:
        serial_seen.push_back(message_word(CH_HA_RSP, {message[41:2], 4'h0, message[1:0], kind}));
      HA_WB_DATA, HA_WB_CANCEL:
        if (kind == HA_WB_CANCEL || message[HARSP_BEAT +: 2] == 0) begin
          line = id < VB_LINES ? ha_wbs[id].line : '0;
          serial_seen.push_back(message_word(CH_HA_RSP, {line, 6'h0, kind}));
        end
      default: ;
    endcase
  endfunction

  function automatic void serial_observe_command(int bank, logic [31:0] command);
    if (serial_recording)
      serial_seen.push_back(message_word(CH_DA_CMD, {30'h0, command[DACMD_MASK +: 2], command[DACMD_WAY +: 3],
                                                     command[DACMD_SET +: 8], 2'(bank), command[DACMD_OP +: 3]}));
  endfunction

  function automatic string describe(logic [63:0] word);
    logic [47:0] body = word[47:0];
    case (word[59:56])
      CH_L1_RSP: return $sformatf("l1_rsp op %0d to L1%s line %s", body[2:0], body[3] ? "D" : "I", hex_line(body[47:8]));
      CH_HA_REQ: return $sformatf("ha_req kind %0d line %s", body[1:0], hex_line(body[47:8]));
      CH_HA_RSP: return $sformatf("ha_rsp kind %0d result %0d line %s", body[1:0], body[3:2], hex_line(body[47:8]));
      CH_DA_CMD: return $sformatf("da_cmd op %0d bank %0d set %0d way %0d mask %b", body[2:0], body[4:3], body[12:5],
                                  body[15:13], body[17:16]);
      default: return $sformatf("word %016h", word);
    endcase
  endfunction

  // Stream of a message
  function automatic int stream_of(logic [63:0] word);
    case (word[59:56])
      CH_L1_RSP: return word[3] ? 1 : 0;
      CH_HA_REQ: return 2;
      CH_HA_RSP: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic void compare_streams(string where, logic [63:0] expected [$], logic [63:0] seen [$]);
    for (int stream = 0; stream < 5; stream++) begin
      logic [63:0] want [$];
      logic [63:0] got [$];
      bit same;
      foreach (expected[i])
        if (stream_of(expected[i]) == stream)
          want.push_back(expected[i]);
      foreach (seen[i])
        if (stream_of(seen[i]) == stream)
          got.push_back(seen[i]);
      // The notes leave the order of reads and writebacks on ha_req free.
      if (stream == 2) begin
        want.sort();
        got.sort();
      end
      same = want.size() == got.size();
      if (same)
        foreach (want[i])
          if (want[i] != got[i])
            same = 0;
      if (!same) begin
        fail($sformatf("%s: messages differ from the reference model", where));
        foreach (want[i])
          $display("  expected: %s", describe(want[i]));
        foreach (got[i])
          $display("  seen:     %s", describe(got[i]));
      end
    end
  endfunction

  task automatic run_case_file(string name);
    logic [63:0] words [CASE_WORDS];
    int index = 0;
    int count = 0;
    string path = {"tests/cases/serial_", name, ".hex"};
    foreach (words[i])
      words[i] = '0;
    $readmemh(path, words);
    if (words[0][63:60] != WORD_TXN) begin
      fail($sformatf("case file %s is missing or empty", path));
      return;
    end
    reset_clk();
    cycles(300);
    while (index < CASE_WORDS && words[index][63:60] == WORD_TXN) begin
      logic [63:0] transaction = words[index];
      logic [63:0] expected [$];
      bit [3:0] op = transaction[3:0];
      int source = int'(transaction[4]);
      logic [39:0] line = transaction[47:8];
      index++;
      while (index < CASE_WORDS && words[index][63:60] == WORD_MESSAGE) begin
        expected.push_back(words[index]);
        index++;
      end
      if (index >= CASE_WORDS || words[index][63:60] != WORD_END) begin
        fail($sformatf("case file %s is malformed at word %0d", path, index));
        return;
      end
      index++;
      forced_grant = transaction[7:5];
      serial_seen.delete();
      serial_recording = 1;
      case (op)
        0, 1, 2: void'(l1_send(source, 2'(op), line));
        3: void'(ha_probe(HA_PROBE_INV, line));
        4: void'(ha_probe(HA_PROBE_SHARED, line));
        OP_DROP: l1_drop(source, line);
        default: fail($sformatf("case file %s has transaction op %0d", path, op));
      endcase
      wait_quiet(30);
      serial_recording = 0;
      count++;
      compare_streams($sformatf("%s transaction %0d (op %0d, L1%s, line %s)", name, count, op, source ? "D" : "I",
                                hex_line(line)), expected, serial_seen);
    end
    if (index >= CASE_WORDS || words[index][63:60] != WORD_EOF)
      fail($sformatf("case file %s ends without its end mark", path));
    forced_grant = 0;
    $display("serial: %s, %0d transactions", name, count);
  endtask

  string case_names [4] = '{"basic", "evict", "probe", "random"};

  task automatic run_serial();
    other_core_writes = 0;
    grant_delay_max = 3;
    foreach (case_names[i])
      run_case_file(case_names[i]);
  endtask
