// Victim and writeback buffer: sixteen lines, an address CAM and two register-file macros.
module l2c_victim_buffer
  import l2c_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // BANK RESULTS
  input  logic [BANKS-1:0]                res_valid,
  input  logic [BANKS-1:0][127:0]         res_data,

  // RESERVATIONS AND LATE HUB ANSWERS
  input  logic [1:0]                      alloc_valid,
  input  logic [1:0][1:0]                 alloc_bank,
  input  logic [1:0][3:0]                 alloc_id,
  input  logic [BANKS-1:0]                hit_valid,
  input  logic [BANKS-1:0][3:0]           hit_id,

  // READ_TO_SLICE DESTINATIONS IN PIN ORDER
  input  logic [BANKS-1:0]                destination_push,
  input  logic [BANKS-1:0][3:0]           destination_id,

  // DATA-ARRAY READ DATA
  input  logic                            da_rdata_valid,
  input  logic [127:0]                    da_rdata,

  // HUB VIEW
  output logic [VB_LINES-1:0]             vb_busy,
  output logic [VB_LINES-1:0]             vb_match_en,
  output logic [VB_LINES-1:0][LINE_W-1:0] vb_line,
  output logic [VB_LINES-1:0]             vb_data_ok,
  output logic [VB_LINES-1:0]             vb_dirty,

  // WRITEBACK REQUEST
  output logic                            wb_req_valid,
  output logic [63:0]                     wb_req_data,
  input  logic                            wb_req_taken,

  // PROBE DATA
  input  logic [VB_LINES-1:0]             probe_ref,
  input  logic                            probe_data_valid,
  input  logic [3:0]                      probe_data_line,
  input  logic [7:0]                      probe_data_id,
  output logic                            probe_data_accept,

  // BEATS TO HA_RSP
  output logic                            beat_valid,
  output logic [143:0]                    beat_data,
  input  logic                            beat_taken,

  // BIST
  // Every March C- read is compared, so the compare bit of bist_op is not taken here
  input  logic                            bist_en,
  input  logic [2:0]                      bist_op,
  input  logic [7:0]                      bist_addr,
  input  logic                            bist_clear,
  output logic [1:0]                      bist_fail,
  output logic [1:0][7:0]                 bist_fail_addr
);

  logic [VB_LINES-1:0]             valid_q;
  logic [VB_LINES-1:0]             evict_q;
  logic [VB_LINES-1:0][LINE_W-1:0] line_q;
  logic [VB_LINES-1:0]             dirty_q;
  logic [VB_LINES-1:0]             data_ok_q;
  logic [VB_LINES-1:0]             wb_sent_q;
  logic [VB_LINES-1:0]             wb_go_q;
  logic [VB_LINES-1:0]             wb_done_q;

  logic [1:0]                      port_write;
  logic [1:0]                      port_evict;
  logic [1:0][LINE_W-1:0]          port_line;
  logic [BANKS-1:0]                probe_take;
  logic [BANKS-1:0]                wb_send;
  logic [BANKS-1:0][3:0]           wb_send_line;

  // DESTINATION FIFO
  logic [15:0][3:0]                destination_q;
  logic [3:0]                      destination_write_q;
  logic [3:0]                      destination_read_q;
  logic [BANKS-1:0][3:0]           destination_slot;
  logic [3:0]                      destination_count;
  logic [4:0]                      lines_owed_q;
  logic                            rdata_valid_q;
  logic                            beat_take;
  logic [127:0]                    rdata_q;
  logic [1:0]                      write_beat_q;
  logic [3:0]                      head_line;
  logic                            line_complete;

  // SENDER
  localparam logic [1:0] SEND_PROBE = HA_PROBE_DATA;
  localparam logic [1:0] SEND_WB = HA_WB_DATA;
  localparam logic [1:0] SEND_CANCEL = HA_WB_CANCEL;

  logic                            send_active_q;
  logic [1:0]                      send_kind_q;
  logic [3:0]                      send_line_q;
  logic [7:0]                      send_id_q;
  logic [1:0]                      send_beat_q;
  logic [VB_LINES-1:0]             wb_ready;
  logic                            wb_any;
  logic [3:0]                      wb_index;
  logic                            start_probe;
  logic                            start_wb;
  logic                            send_last;
  logic                            send_end;
  logic                            read_en;
  logic [5:0]                      read_addr;
  logic [VB_LINES-1:0]             sender_ref;

  logic                            wb_req_any;
  logic [3:0]                      wb_req_index;

  // SRAM PORTS
  logic [1:0][63:0]                sram_read_data;
  logic                            sram_read_en;
  logic [5:0]                      sram_read_addr;
  logic                            sram_write_en;
  logic [5:0]                      sram_write_addr;
  logic [127:0]                    sram_write_data;

  // BIST COLLAR
  logic [2:0]                      bist_op_q;
  logic [7:0]                      bist_addr_q;
  logic                            bist_clear_q;
  logic                            bist_in_range;
  logic                            compare_q;
  logic                            expect_q;
  logic [7:0]                      compare_addr_q;
  logic [1:0]                      fail_q;
  logic [1:0][7:0]                 fail_addr_q;

  // RESULT DECODE
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_write[p] = alloc_valid[p] & res_valid[alloc_bank[p]] & res_data[alloc_bank[p]][RES_VB_USED];
      port_evict[p] = res_data[alloc_bank[p]][RES_VICTIM];
      port_line[p] = res_data[alloc_bank[p]][RES_VICTIM_LINE +: LINE_W];
    end
    for (int b = 0; b < BANKS; b++) begin
      probe_take[b] = res_valid[b] & hit_valid[b]
                      & (res_data[b][RES_OUTCOME +: 4] == OUT_PROBE_DONE)
                      & (res_data[b][RES_PROBE +: 2] == PROBE_DATA_FOLLOWS)
                      & ~res_data[b][RES_VB_USED];
      wb_send[b] = res_valid[b] & (res_data[b][RES_OUTCOME +: 4] == OUT_WB_SEND);
      wb_send_line[b] = res_data[b][RES_ID +: 4];
    end
  end

  // LINE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      data_ok_q <= '0;
      wb_sent_q <= '0;
      wb_go_q <= '0;
      wb_done_q <= '0;
    end else begin
      for (int v = 0; v < VB_LINES; v++) begin
        if (valid_q[v] && data_ok_q[v] && !probe_ref[v] && !sender_ref[v] && (!evict_q[v] || wb_done_q[v])) begin
          valid_q[v] <= 1'b0;
        end
        if (line_complete && head_line == 4'(v)) begin
          data_ok_q[v] <= 1'b1;
        end
        if (wb_req_taken && wb_req_index == 4'(v)) begin
          wb_sent_q[v] <= 1'b1;
        end
        for (int b = 0; b < BANKS; b++) begin
          if (wb_send[b] && wb_send_line[b] == 4'(v)) begin
            wb_go_q[v] <= 1'b1;
          end
        end
        if (send_end && send_line_q == 4'(v) && send_kind_q != SEND_PROBE) begin
          wb_done_q[v] <= 1'b1;
        end
        for (int p = 0; p < 2; p++) begin
          if (port_write[p] && alloc_id[p] == 4'(v)) begin
            valid_q[v] <= 1'b1;
            data_ok_q[v] <= 1'b0;
            wb_sent_q[v] <= ~port_evict[p];
            wb_go_q[v] <= 1'b0;
            wb_done_q[v] <= ~port_evict[p];
          end
        end
      end
    end
  end

  // Any probe that takes the data leaves the line clean, as does a writeback that starts.
  always_ff @(posedge clk) begin
    for (int v = 0; v < VB_LINES; v++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (probe_take[b] && hit_id[b] == 4'(v)) begin
          dirty_q[v] <= 1'b0;
        end
      end
      if (start_wb && wb_index == 4'(v)) begin
        dirty_q[v] <= 1'b0;
      end
      for (int p = 0; p < 2; p++) begin
        if (port_write[p] && alloc_id[p] == 4'(v)) begin
          evict_q[v] <= port_evict[p];
          line_q[v] <= port_line[p];
          dirty_q[v] <= port_evict[p];
        end
      end
    end
  end

  // HUB VIEW
  assign vb_busy = valid_q;
  assign vb_match_en = valid_q & evict_q;
  assign vb_line = line_q;
  assign vb_data_ok = data_ok_q;
  assign vb_dirty = dirty_q;

  // DESTINATION FIFO
  always_comb begin
    logic [3:0] offset;
    offset = '0;
    for (int b = 0; b < BANKS; b++) begin
      destination_slot[b] = destination_write_q + offset;
      offset = offset + 4'(destination_push[b]);
    end
    destination_count = offset;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      logic       write;
      logic [3:0] line;
      write = 1'b0;
      line = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (destination_push[b] && destination_slot[b] == 4'(s)) begin
          write = 1'b1;
          line = line | destination_id[b];
        end
      end
      if (write) begin
        destination_q[s] <= line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      destination_write_q <= '0;
      destination_read_q <= '0;
      lines_owed_q <= '0;
      write_beat_q <= '0;
      rdata_valid_q <= 1'b0;
    end else begin
      destination_write_q <= destination_write_q + destination_count;
      lines_owed_q <= lines_owed_q + 5'(destination_count) - 5'(line_complete);
      rdata_valid_q <= da_rdata_valid;
      if (beat_take) begin
        write_beat_q <= write_beat_q + 2'd1;
      end
      if (line_complete) begin
        destination_read_q <= destination_read_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= da_rdata;
  end

  // The arrays are not reset with clk, so lines read before a reset can still arrive. A beat is
  // taken only while a READ_TO_SLICE sent since the reset is owed. The arrays' 256-cycle read
  // limit brings the old lines in before the state clear ends and the next READ_TO_SLICE leaves.
  assign beat_take = rdata_valid_q & (lines_owed_q != 5'd0);
  assign head_line = destination_q[destination_read_q];
  assign line_complete = beat_take & (write_beat_q == 2'd3);

  // WRITEBACK REQUEST
  always_comb begin
    wb_req_any = 1'b0;
    wb_req_index = '0;
    for (int v = VB_LINES - 1; v >= 0; v--) begin
      if (valid_q[v] && !wb_sent_q[v]) begin
        wb_req_any = 1'b1;
        wb_req_index = 4'(v);
      end
    end
  end

  always_comb begin
    wb_req_data = '0;
    wb_req_data[HAREQ_KIND +: 2] = HA_WRITEBACK;
    wb_req_data[HAREQ_ID +: 8] = 8'(wb_req_index);
    wb_req_data[HAREQ_LINE +: LINE_W] = line_q[wb_req_index];
  end

  assign wb_req_valid = wb_req_any;

  // BEAT SENDER
  always_comb begin
    wb_any = 1'b0;
    wb_index = '0;
    for (int v = VB_LINES - 1; v >= 0; v--) begin
      wb_ready[v] = valid_q[v] & wb_go_q[v] & ~wb_done_q[v] & data_ok_q[v];
      if (wb_ready[v]) begin
        wb_any = 1'b1;
        wb_index = 4'(v);
      end
    end
  end

  assign start_probe = ~send_active_q & probe_data_valid & data_ok_q[probe_data_line];
  assign start_wb = ~send_active_q & ~start_probe & wb_any;
  assign probe_data_accept = start_probe;

  assign send_last = (send_kind_q == SEND_CANCEL) | (send_beat_q == 2'd3);
  assign send_end = send_active_q & beat_taken & send_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active_q <= 1'b0;
    end else if (start_probe || start_wb) begin
      send_active_q <= 1'b1;
    end else if (send_end) begin
      send_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_probe) begin
      send_kind_q <= SEND_PROBE;
      send_line_q <= probe_data_line;
      send_id_q <= probe_data_id;
      send_beat_q <= '0;
    end else if (start_wb) begin
      send_kind_q <= dirty_q[wb_index] ? SEND_WB : SEND_CANCEL;
      send_line_q <= wb_index;
      send_id_q <= 8'(wb_index);
      send_beat_q <= '0;
    end else if (send_active_q && beat_taken) begin
      send_beat_q <= send_beat_q + 2'd1;
    end
  end

  // The beat on show is read again every cycle until ha_rsp takes it.
  always_comb begin
    read_en = 1'b0;
    read_addr = {send_line_q, send_beat_q};
    if (start_probe) begin
      read_en = 1'b1;
      read_addr = {probe_data_line, 2'd0};
    end else if (start_wb) begin
      read_en = 1'b1;
      read_addr = {wb_index, 2'd0};
    end else if (send_active_q && !send_end) begin
      read_en = 1'b1;
      read_addr = {send_line_q, beat_taken ? send_beat_q + 2'd1 : send_beat_q};
    end
  end

  always_comb begin
    sender_ref = '0;
    sender_ref[send_line_q] = send_active_q;
  end

  always_comb begin
    beat_data = '0;
    beat_data[127:0] = (send_kind_q == SEND_CANCEL) ? 128'd0 : {sram_read_data[1], sram_read_data[0]};
    beat_data[HARSP_KIND +: 2] = send_kind_q;
    beat_data[HARSP_BEAT +: 2] = send_beat_q;
    beat_data[HARSP_ID +: 8] = send_id_q;
  end

  assign beat_valid = send_active_q;

  // BIST COLLAR
  // One register stage at the inputs, the macro access at the next edge, the compare at the edge after.
  always_ff @(posedge clk) begin
    bist_op_q <= bist_op;
    bist_addr_q <= bist_addr;
    bist_clear_q <= bist_clear;
  end

  assign bist_in_range = bist_en & (bist_addr_q[7:6] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= bist_in_range & bist_op_q[0];
    end
    expect_q <= bist_op_q[2];
    compare_addr_q <= bist_addr_q;
  end

  // Results survive a reset and are cleared only when a run starts.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (bist_clear_q) begin
        fail_q[m] <= 1'b0;
        fail_addr_q[m] <= '0;
      end else if (compare_q && !fail_q[m] && sram_read_data[m] != {64{expect_q}}) begin
        fail_q[m] <= 1'b1;
        fail_addr_q[m] <= compare_addr_q;
      end
    end
  end

  assign bist_fail = fail_q;
  assign bist_fail_addr = fail_addr_q;

  // MACRO PORTS
  always_comb begin
    if (bist_en) begin
      sram_read_en = bist_in_range & bist_op_q[0];
      sram_read_addr = bist_addr_q[5:0];
      sram_write_en = bist_in_range & bist_op_q[1];
      sram_write_addr = bist_addr_q[5:0];
      sram_write_data = {128{bist_op_q[2]}};
    end else begin
      sram_read_en = read_en;
      sram_read_addr = read_addr;
      sram_write_en = beat_take;
      sram_write_addr = {head_line, write_beat_q};
      sram_write_data = rdata_q;
    end
  end

  l2c_sram_2p64x64 u_data_lo (
    .clk        (clk),
    .read_en    (sram_read_en),
    .read_addr  (sram_read_addr),
    .read_data  (sram_read_data[0]),
    .write_en   (sram_write_en),
    .write_addr (sram_write_addr),
    .write_data (sram_write_data[63:0])
  );

  l2c_sram_2p64x64 u_data_hi (
    .clk        (clk),
    .read_en    (sram_read_en),
    .read_addr  (sram_read_addr),
    .read_data  (sram_read_data[1]),
    .write_en   (sram_write_en),
    .write_addr (sram_write_addr),
    .write_data (sram_write_data[127:64])
  );

endmodule
