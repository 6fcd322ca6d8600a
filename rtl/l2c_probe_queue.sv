// Probe queue and back-invalidation table of the slice.
module l2c_probe_queue
  import l2c_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // PROBE ENTRY ALLOCATION
  output logic                      alloc_ready,
  output logic [3:0]                alloc_index,
  input  logic                      alloc_valid,
  input  logic [7:0]                alloc_probe_id,
  input  logic [LINE_W-1:0]         alloc_line,

  // BANK RESULTS
  input  logic [BANKS-1:0]          res_valid,
  input  logic [BANKS-1:0][127:0]   res_data,
  input  logic [BANKS-1:0][3:0]     hit_id,

  // PROBE_ACK HEADER
  output logic                      header_valid,
  output logic [143:0]              header_data,
  input  logic                      header_taken,

  // PROBE DATA FROM THE VICTIM BUFFER
  output logic [VB_LINES-1:0]       probe_ref,
  output logic                      probe_data_valid,
  output logic [3:0]                probe_data_line,
  output logic [7:0]                probe_data_id,
  input  logic                      probe_data_accept,

  // BACK-INVALIDATION TABLE
  output logic [BI_ENTRIES-1:0]     bi_free,
  input  logic                      answer_valid,
  input  logic                      answer_source,
  input  logic [1:0]                answer_kind,

  // WRITE_L1WB COMMAND
  output logic                      l1wb_valid,
  output logic [1:0]                l1wb_bank,
  output logic [31:0]               l1wb_data,

  // ACK LOOKUPS
  input  logic [BANKS-1:0]          ack_room,
  output logic                      ack_valid,
  output logic [63:0]               ack_req
);

  // PROBE ENTRIES
  logic [PROBES-1:0]             probe_valid_q;
  logic [PROBES-1:0]             probe_ready_q;
  logic [PROBES-1:0]             probe_acked_q;
  logic [PROBES-1:0][1:0]        probe_result_q;
  logic [PROBES-1:0][3:0]        probe_line_vb_q;
  logic [PROBES-1:0][7:0]        probe_id_q;
  logic [PROBES-1:0][LINE_W-1:0] probe_addr_q;
  logic [BANKS-1:0]              probe_done;
  logic [BANKS-1:0][3:0]         probe_index;
  logic [BANKS-1:0][3:0]         probe_vb;
  logic                          header_any;
  logic [3:0]                    header_index;
  logic                          data_any;
  logic [3:0]                    data_index;
  logic                          alloc_write_q;
  logic [3:0]                    alloc_index_q;
  logic [7:0]                    alloc_probe_id_q;
  logic [LINE_W-1:0]             alloc_line_q;

  // BACK-INVALIDATION ENTRIES
  logic [BI_ENTRIES-1:0]             bi_valid_q;
  logic [BI_ENTRIES-1:0][LINE_W-1:0] bi_line_q;
  logic [BI_ENTRIES-1:0][2:0]        bi_way_q;
  logic [BI_ENTRIES-1:0][1:0]        bi_wait_q;
  logic [BI_ENTRIES-1:0][1:0]        bi_ack_q;
  logic [BI_ENTRIES-1:0][1:0]        bi_data_q;
  logic [BANKS-1:0]                  bi_need;
  logic [BANKS-1:0][1:0]             bi_mask;
  logic [BANKS-1:0][3:0]             bi_slot;
  logic [BANKS-1:0][BI_ENTRIES-1:0]  bi_slot_pick;
  logic [3:0][BI_ENTRIES-1:0]        free_pick;
  logic [3:0][3:0]                   free_index;
  logic [BI_ENTRIES-1:0]             bi_write;
  logic [BI_ENTRIES-1:0][1:0]        bi_write_mask;
  logic [BI_ENTRIES-1:0][LINE_W-1:0] bi_write_line;
  logic [BI_ENTRIES-1:0][2:0]        bi_write_way;
  logic [PROBES-1:0]                 probe_write;
  logic [PROBES-1:0][1:0]            probe_write_result;
  logic [PROBES-1:0][3:0]            probe_write_vb;

  // ANSWER ORDER PER L1
  logic [1:0][15:0][3:0]         order_q;
  logic [1:0][3:0]               order_write_q;
  logic [1:0][3:0]               order_read_q;
  logic [1:0][BANKS-1:0][3:0]    order_slot;
  logic [3:0]                    answer_entry;
  logic                          answer_data;

  // WRITE_L1WB STAGES
  localparam int WB_FIELDS_W = DACMD_ID - DACMD_SET;  // set, way and mask; the opcode is fixed

  logic [31:0]                   answer_command;
  logic                          stage_a_valid_q;
  logic [1:0]                    stage_a_bank_q;
  logic [WB_FIELDS_W-1:0]        stage_a_data_q;
  logic                          stage_b_valid_q;
  logic [1:0]                    stage_b_bank_q;
  logic [WB_FIELDS_W-1:0]        stage_b_data_q;

  // ACK SELECTION
  logic [BI_ENTRIES-1:0]         ack_ready;
  logic [BI_ENTRIES-1:0]         ack_grant;         // one-hot
  logic [BI_ENTRIES-1:0]         ack_source_of;
  logic [BI_ENTRIES-1:0]         ack_final_of;
  logic                          ack_any;
  logic [3:0]                    ack_index;
  logic                          ack_source;
  logic                          ack_final;
  logic                          ack_with_data;
  logic [LINE_W-1:0]             ack_line;
  logic                          ack_valid_q;
  logic [3:0]                    ack_index_q;
  logic                          ack_source_q;
  logic                          ack_final_q;
  logic                          ack_with_data_q;
  logic [LINE_W-1:0]             ack_line_q;

  // PROBE ALLOCATION
  always_comb begin
    alloc_ready = 1'b0;
    alloc_index = '0;
    for (int p = PROBES - 1; p >= 0; p--) begin
      if (!probe_valid_q[p]) begin
        alloc_ready = 1'b1;
        alloc_index = 4'(p);
      end
    end
  end

  // PROBE RESULTS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      probe_done[b] = res_valid[b] & (res_data[b][RES_OUTCOME +: 4] == OUT_PROBE_DONE);
      probe_index[b] = res_data[b][RES_ID +: 4];
      probe_vb[b] = res_data[b][RES_VB_USED] ? res_data[b][RES_VB_ID +: 4] : hit_id[b];
    end
  end

  always_comb begin
    for (int p = 0; p < PROBES; p++) begin
      probe_write[p] = 1'b0;
      probe_write_result[p] = '0;
      probe_write_vb[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (probe_done[b] && probe_index[b] == 4'(p)) begin
          probe_write[p] = 1'b1;
          probe_write_result[p] = probe_write_result[p] | res_data[b][RES_PROBE +: 2];
          probe_write_vb[p] = probe_write_vb[p] | probe_vb[b];
        end
      end
    end
  end

  // HEADER AND DATA SELECTION
  always_comb begin
    header_any = 1'b0;
    header_index = '0;
    data_any = 1'b0;
    data_index = '0;
    for (int p = PROBES - 1; p >= 0; p--) begin
      if (probe_valid_q[p] && probe_ready_q[p] && !probe_acked_q[p]) begin
        header_any = 1'b1;
        header_index = 4'(p);
      end
      if (probe_valid_q[p] && probe_acked_q[p]) begin
        data_any = 1'b1;
        data_index = 4'(p);
      end
    end
  end

  always_comb begin
    header_data = '0;
    header_data[1:0] = probe_result_q[header_index];
    header_data[2 +: LINE_W] = probe_addr_q[header_index];
    header_data[HARSP_KIND +: 2] = HA_PROBE_ACK;
    header_data[HARSP_ID +: 8] = probe_id_q[header_index];
  end

  assign header_valid = header_any;
  assign probe_data_valid = data_any;
  assign probe_data_line = probe_line_vb_q[data_index];
  assign probe_data_id = probe_id_q[data_index];

  always_comb begin
    probe_ref = '0;
    for (int p = 0; p < PROBES; p++) begin
      if (probe_valid_q[p] && probe_ready_q[p] && probe_result_q[p] == PROBE_DATA_FOLLOWS) begin
        probe_ref[probe_line_vb_q[p]] = 1'b1;
      end
    end
  end

  // PROBE ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid_q <= '0;
      probe_ready_q <= '0;
      probe_acked_q <= '0;
    end else begin
      if (header_taken) begin
        if (probe_result_q[header_index] == PROBE_DATA_FOLLOWS) begin
          probe_acked_q[header_index] <= 1'b1;
        end else begin
          probe_valid_q[header_index] <= 1'b0;
        end
      end
      if (probe_data_accept) begin
        probe_valid_q[data_index] <= 1'b0;
      end
      for (int p = 0; p < PROBES; p++) begin
        if (probe_write[p]) begin
          probe_ready_q[p] <= 1'b1;
        end
      end
      if (alloc_valid) begin
        probe_valid_q[alloc_index] <= 1'b1;
        probe_ready_q[alloc_index] <= 1'b0;
        probe_acked_q[alloc_index] <= 1'b0;
      end
    end
  end

  // The id and line of a new entry are written one cycle after its valid bit, so the wide
  // write enables come from registers. Nothing reads them before the bank answers the probe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_write_q <= 1'b0;
    end else begin
      alloc_write_q <= alloc_valid;
    end
    alloc_index_q <= alloc_index;
    alloc_probe_id_q <= alloc_probe_id;
    alloc_line_q <= alloc_line;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PROBES; p++) begin
      if (probe_write[p]) begin
        probe_result_q[p] <= probe_write_result[p];
        probe_line_vb_q[p] <= probe_write_vb[p];
      end
      if (alloc_write_q && alloc_index_q == 4'(p)) begin
        probe_id_q[p] <= alloc_probe_id_q;
        probe_addr_q[p] <= alloc_line_q;
      end
    end
  end

  // BACK-INVALIDATION ALLOCATION
  // A BACK_INV result carries the line to invalidate in its victim-line field, which is the
  // lookup's own line on a hit and the victim's on a miss; PUT_GRANT is a hit.
  always_comb begin
    logic [BI_ENTRIES-1:0] remaining;
    logic [1:0]            rank;
    remaining = ~bi_valid_q;
    for (int k = 0; k < 4; k++) begin
      free_pick[k] = '0;
      free_index[k] = '0;
      for (int e = BI_ENTRIES - 1; e >= 0; e--) begin
        if (remaining[e]) begin
          free_pick[k] = '0;
          free_pick[k][e] = 1'b1;
          free_index[k] = 4'(e);
        end
      end
      remaining = remaining & ~free_pick[k];
    end
    rank = '0;
    for (int b = 0; b < BANKS; b++) begin
      bi_need[b] = 1'b0;
      bi_mask[b] = '0;
      if (res_valid[b] && res_data[b][RES_OUTCOME +: 4] == OUT_BACK_INV) begin
        bi_need[b] = |res_data[b][RES_MASK +: 2];
        bi_mask[b] = res_data[b][RES_MASK +: 2];
      end
      if (res_valid[b] && res_data[b][RES_OUTCOME +: 4] == OUT_PUT_GRANT) begin
        bi_need[b] = 1'b1;
        bi_mask[b] = 2'b10;
      end
      bi_slot[b] = free_index[rank];
      bi_slot_pick[b] = free_pick[rank];
      rank = rank + 2'(bi_need[b]);
    end
  end

  always_comb begin
    for (int e = 0; e < BI_ENTRIES; e++) begin
      bi_write[e] = 1'b0;
      bi_write_mask[e] = '0;
      bi_write_line[e] = '0;
      bi_write_way[e] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bi_need[b] && bi_slot_pick[b][e]) begin
          bi_write[e] = 1'b1;
          bi_write_mask[e] = bi_write_mask[e] | bi_mask[b];
          bi_write_line[e] = bi_write_line[e] | res_data[b][RES_VICTIM_LINE +: LINE_W];
          bi_write_way[e] = bi_write_way[e] | res_data[b][RES_WAY +: 3];
        end
      end
    end
  end

  assign bi_free = ~bi_valid_q;

  // ANSWER ORDER
  // Each L1 answers its INV and WB_GRANT messages in order. The table indexes are queued for
  // each L1 in the order the messages enter the l1_rsp queue.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      logic [3:0] offset;
      offset = '0;
      for (int b = 0; b < BANKS; b++) begin
        order_slot[x][b] = order_write_q[x] + offset;
        offset = offset + 4'(bi_need[b] & bi_mask[b][x]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int s = 0; s < 16; s++) begin
        logic       write;
        logic [3:0] entry;
        write = 1'b0;
        entry = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (bi_need[b] && bi_mask[b][x] && order_slot[x][b] == 4'(s)) begin
            write = 1'b1;
            entry = entry | bi_slot[b];
          end
        end
        if (write) begin
          order_q[x][s] <= entry;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_q <= '0;
      order_read_q <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        logic [3:0] count;
        count = '0;
        for (int b = 0; b < BANKS; b++) begin
          count = count + 4'(bi_need[b] & bi_mask[b][x]);
        end
        order_write_q[x] <= order_write_q[x] + count;
        if (answer_valid && answer_source == 1'(x)) begin
          order_read_q[x] <= order_read_q[x] + 4'd1;
        end
      end
    end
  end

  assign answer_entry = order_q[answer_source][order_read_q[answer_source]];
  assign answer_data = (answer_kind != WB_ACK);

  // ACK SELECTION
  // Every entry works out its own source and final flag, and the lowest ready entry is picked
  // as a one-hot grant, so the picked fields are a plain AND-OR.
  always_comb begin
    for (int e = 0; e < BI_ENTRIES; e++) begin
      ack_ready[e] = bi_valid_q[e] & (|bi_ack_q[e]) & ack_room[bi_line_q[e][1:0]];
      ack_source_of[e] = ~bi_ack_q[e][0];
      ack_final_of[e] = ~bi_wait_q[e][~ack_source_of[e]] & ~bi_ack_q[e][~ack_source_of[e]];
    end
    ack_grant = ack_ready & ~(ack_ready - BI_ENTRIES'(1));
    ack_any = |ack_ready;
  end

  always_comb begin
    ack_index = '0;
    ack_source = 1'b0;
    ack_final = 1'b0;
    ack_with_data = 1'b0;
    ack_line = '0;
    for (int e = 0; e < BI_ENTRIES; e++) begin
      ack_index = ack_index | ({4{ack_grant[e]}} & 4'(e));
      ack_source = ack_source | (ack_grant[e] & ack_source_of[e]);
      ack_final = ack_final | (ack_grant[e] & ack_final_of[e]);
      ack_with_data = ack_with_data | (ack_grant[e] & bi_data_q[e][ack_source_of[e]]);
      ack_line = ack_line | ({LINE_W{ack_grant[e]}} & bi_line_q[e]);
    end
  end

  // ACK OUTPUT REGISTER
  // The router always takes a registered acknowledgement, because ack_room already counts it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_any;
    end
    ack_index_q <= ack_index;
    ack_source_q <= ack_source;
    ack_final_q <= ack_final;
    ack_with_data_q <= ack_with_data;
    ack_line_q <= ack_line;
  end

  always_comb begin
    ack_req = '0;
    ack_req[RQ_KIND +: 3] = RQ_ACK;
    ack_req[RQ_LINE +: LINE_W] = ack_line_q;
    ack_req[RQ_SRC] = ack_source_q;
    ack_req[RQ_ID +: 8] = 8'(ack_index_q);
    ack_req[RQ_FINAL] = ack_final_q;
    ack_req[RQ_WITH_DATA] = ack_with_data_q;
  end

  assign ack_valid = ack_valid_q;

  // BACK-INVALIDATION ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bi_valid_q <= '0;
      bi_wait_q <= '0;
      bi_ack_q <= '0;
    end else begin
      for (int e = 0; e < BI_ENTRIES; e++) begin
        if (ack_grant[e]) begin
          bi_ack_q[e][ack_source_of[e]] <= 1'b0;
          if (ack_final_of[e]) begin
            bi_valid_q[e] <= 1'b0;
          end
        end
      end
      if (answer_valid) begin
        bi_wait_q[answer_entry][answer_source] <= 1'b0;
        bi_ack_q[answer_entry][answer_source] <= 1'b1;
      end
      for (int e = 0; e < BI_ENTRIES; e++) begin
        if (bi_write[e]) begin
          bi_valid_q[e] <= 1'b1;
          bi_wait_q[e] <= bi_write_mask[e];
          bi_ack_q[e] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      bi_data_q[answer_entry][answer_source] <= answer_data;
    end
    for (int e = 0; e < BI_ENTRIES; e++) begin
      if (bi_write[e]) begin
        bi_line_q[e] <= bi_write_line[e];
        bi_way_q[e] <= bi_write_way[e];
      end
    end
  end

  // WRITE_L1WB STAGES
  // Two fixed stages here and the top's command register place the command at the pins exactly
  // DA_WB_DELAY cycles after the last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a_valid_q <= 1'b0;
      stage_b_valid_q <= 1'b0;
    end else begin
      stage_a_valid_q <= answer_valid & answer_data;
      stage_b_valid_q <= stage_a_valid_q;
    end
  end

  always_comb begin
    answer_command = '0;
    answer_command[DACMD_SET +: SET_W] = bi_line_q[answer_entry][2 +: SET_W];
    answer_command[DACMD_WAY +: 3] = bi_way_q[answer_entry];
    answer_command[DACMD_MASK +: 2] = answer_source ? 2'b10 : 2'b01;
  end

  always_ff @(posedge clk) begin
    stage_a_bank_q <= bi_line_q[answer_entry][1:0];
    stage_a_data_q <= answer_command[DACMD_SET +: WB_FIELDS_W];
    stage_b_bank_q <= stage_a_bank_q;
    stage_b_data_q <= stage_a_data_q;
  end

  always_comb begin
    l1wb_data = '0;
    l1wb_data[DACMD_OP +: 3] = DA_WRITE_L1WB;
    l1wb_data[DACMD_SET +: WB_FIELDS_W] = stage_b_data_q;
  end

  assign l1wb_valid = stage_b_valid_q;
  assign l1wb_bank = stage_b_bank_q;

endmodule
