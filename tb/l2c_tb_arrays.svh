  // DATA-ARRAY MODEL
  typedef struct {
    logic [511:0] data;
    logic [39:0]  line;
    longint       first_beat_cycle;
  } array_read_t;

  logic [511:0] array_data [logic [12:0]];
  logic [39:0] array_line [logic [12:0]];
  longint array_fill_cycle [logic [12:0]];
  array_read_t array_reads [$];
  int array_beat = 0;
  int array_extra_latency = 0;     // cycles beyond DA_READ_LATENCY
  bit array_random_latency = 0;
  int array_latency_spread = 0;    // further cycles, drawn from 0 to this
  bit array_keeps_reads = 0;       // reads owed before a clk reset are still answered
  longint array_slice_reads = 0;

  // L1 lines waiting for WRITE_L1WB
  typedef struct {
    int           source;
    logic [39:0]  line;
    logic [511:0] data;
    longint       last_cycle;
  } captured_t;

  captured_t captured [$];
  logic [511:0] beats_in [2];
  longint l1wb_writes = 0;
  int reads_to_l1 [logic [39:0]];

  function automatic logic [12:0] array_key(int bank, int set, int way);
    return {2'(bank), 8'(set), 3'(way)};
  endfunction

  function automatic string where(int bank, int set, int way);
    return $sformatf("bank %0d set %0d way %0d", bank, set, way);
  endfunction

  function automatic void array_command(int bank, logic [31:0] command);
    bit [2:0] op = command[DACMD_OP +: 3];
    int set = int'(command[DACMD_SET +: 8]);
    int way = int'(command[DACMD_WAY +: 3]);
    bit [1:0] mask = command[DACMD_MASK +: 2];
    int id = int'(command[DACMD_ID +: 8]);
    logic [12:0] key = array_key(bank, set, way);
    if (command[31:24] != 0)
      fail($sformatf("da_cmd of bank %0d has reserved bits set: %h", bank, command));
    if (array_line.exists(key))
      trace(array_line[key], $sformatf("da_cmd op %0d %s mask %b id %0d", op, where(bank, set, way), mask, id));
    case (op)
      DA_READ_TO_L1: begin
        if (!array_line.exists(key)) begin
          fail($sformatf("READ_TO_L1 of %s, which was never filled", where(bank, set, way)));
          return;
        end
        if (mask == 0)
          fail($sformatf("READ_TO_L1 of %s with no receiver", where(bank, set, way)));
        if (!reads_to_l1.exists(array_line[key]))
          reads_to_l1[array_line[key]] = 0;
        reads_to_l1[array_line[key]]++;
        for (int source = 0; source < 2; source++)
          if (mask[source])
            l1_deliver(source, array_line[key], array_data[key]);
      end
      DA_READ_TO_SLICE: begin
        int extra = array_random_latency ? int'(random_below(4)) : array_extra_latency;
        if (!array_line.exists(key)) begin
          fail($sformatf("READ_TO_SLICE of %s, which was never filled", where(bank, set, way)));
          return;
        end
        // Drawn only when asked for, so the other runs keep their random sequence
        if (array_latency_spread > 0)
          extra += int'(random_below(array_latency_spread + 1));
        array_slice_reads++;
        array_reads.push_back('{data: array_data[key], line: array_line[key], first_beat_cycle: cycle + DA_READ_LATENCY + extra});
        if (wb_release_armed) begin
          wb_release_armed = 0;
          wb_release_cycle = cycle + 2 + extra;
        end
      end
      DA_WRITE_FILL: begin
        int index = -1;
        foreach (fills[i])
          if (fills[i].id == id) begin
            index = i;
            break;
          end
        if (index < 0) begin
          fail($sformatf("WRITE_FILL for MSHR %0d, which has no grant", id));
          return;
        end
        if (bank_of(fills[index].line) != bank || set_of(fills[index].line) != set)
          fail($sformatf("WRITE_FILL of line %s into %s", hex_line(fills[index].line), where(bank, set, way)));
        // A fill that reaches the pins late, behind a WRITE_L1WB, may land just after the next miss's read.
        if (array_fill_cycle.exists(key) && array_fill_cycle[key] > fills[index].read_arrival + 8)
          fail($sformatf("%s filled twice while the miss for line %s was outstanding: two misses got one way",
                         where(bank, set, way), hex_line(fills[index].line)));
        if (mask == 0)
          fail($sformatf("WRITE_FILL of line %s with no receiver", hex_line(fills[index].line)));
        array_data[key] = fills[index].data;
        array_line[key] = fills[index].line;
        trace(fills[index].line, $sformatf("WRITE_FILL into %s mask %b", where(bank, set, way), mask));
        array_fill_cycle[key] = cycle;
        fills.delete(index);
        for (int source = 0; source < 2; source++)
          if (mask[source])
            l1_deliver(source, array_line[key], array_data[key]);
      end
      DA_WRITE_L1WB: begin
        int source = (mask == 2'b01) ? L1I : L1D;
        int index = -1;
        if (mask != 2'b01 && mask != 2'b10) begin
          fail($sformatf("WRITE_L1WB of %s with L1 mask %b", where(bank, set, way), mask));
          return;
        end
        foreach (captured[i])
          if (captured[i].source == source && cycle - captured[i].last_cycle == DA_WB_DELAY)
            index = i;
        if (index < 0) begin
          fail($sformatf("WRITE_L1WB from L1%s, whose last line did not end %0d cycles ago", source ? "D" : "I", DA_WB_DELAY));
          return;
        end
        if (!array_line.exists(key) || array_line[key] != captured[index].line)
          fail($sformatf("WRITE_L1WB of line %s into %s, which holds another line", hex_line(captured[index].line),
                         where(bank, set, way)));
        l1wb_writes++;
        array_data[key] = captured[index].data;
        array_line[key] = captured[index].line;
        captured.delete(index);
      end
      default:
        fail($sformatf("da_cmd opcode %0d from bank %0d is not defined", op, bank));
    endcase
  endfunction

  function automatic void array_check_unwritten();
    while (captured.size() > 0 && cycle - captured[0].last_cycle >= DA_WB_DELAY) begin
      fail($sformatf("no WRITE_L1WB %0d cycles after L1%s returned line %s", DA_WB_DELAY, captured[0].source ? "D" : "I",
                     hex_line(captured[0].line)));
      void'(captured.pop_front());
    end
  endfunction

  function automatic void array_clear();
    array_data.delete();
    array_line.delete();
    array_fill_cycle.delete();
    // The arrays are not reset with the slice
    if (!array_keeps_reads) begin
      array_reads.delete();
      array_beat = 0;
    end
    captured.delete();
    reads_to_l1.delete();
  endfunction

  function automatic bit array_idle();
    return array_reads.size() == 0 && captured.size() == 0;
  endfunction
