// Miss status holding registers with up to four merged L1 misses each.
module l2c_mshr_file
  import l2c_pkg::*;
#(
  parameter int MSHR_COUNT = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // BANK RESULTS
  input  logic [BANKS-1:0]                  res_valid,
  input  logic [BANKS-1:0][127:0]           res_data,

  // RESERVATIONS FROM THE HUB
  input  logic [1:0]                        alloc_valid,
  input  logic [1:0][1:0]                   alloc_bank,
  input  logic [1:0][4:0]                   alloc_id,
  input  logic [MSHR_COUNT-1:0]             merge_hold,

  // GRANT ROUTED TO ITS BANK
  input  logic                              grant_sent,
  input  logic [4:0]                        grant_sent_id,

  // HOME-AGENT REQUEST
  output logic                              req_valid,
  output logic [63:0]                       req_data,
  input  logic                              req_taken,

  // GRANTS TO THE L1S
  input  logic [4:0]                        fill_id,
  output logic [2:0]                        fill_count,
  output logic [3:0][8:0]                   fill_miss,      // {transaction id, source}
  input  logic                              retire_valid,
  input  logic [4:0]                        retire_id,

  // HUB VIEW
  output logic [MSHR_COUNT-1:0]             mshr_busy,
  output logic [MSHR_COUNT-1:0]             mshr_match_en,
  output logic [MSHR_COUNT-1:0][LINE_W-1:0] mshr_line,
  output logic [MSHR_COUNT-1:0]             mshr_merge_ok,
  output logic [MSHR_COUNT-1:0]             mshr_unique,
  output logic [MSHR_COUNT-1:0][1:0]        mshr_mask,
  output logic [MSHR_COUNT-1:0][2:0]        mshr_way
);

  logic [MSHR_COUNT-1:0]             valid_q;
  logic [MSHR_COUNT-1:0][LINE_W-1:0] line_q;
  logic [MSHR_COUNT-1:0][2:0]        way_q;
  logic [MSHR_COUNT-1:0]             unique_q;
  logic [MSHR_COUNT-1:0][2:0]        count_q;
  logic [MSHR_COUNT-1:0][1:0]        mask_q;
  logic [MSHR_COUNT-1:0][3:0][8:0]   miss_q;
  logic [MSHR_COUNT-1:0]             sent_q;
  logic [MSHR_COUNT-1:0]             granted_q;
  logic [MSHR_COUNT-1:0]             filled_q;
  logic [MSHR_COUNT-1:0]             retiring_q;

  logic [1:0]                        port_write;
  logic [1:0][LINE_W-1:0]            port_line;
  logic [1:0][2:0]                   port_way;
  logic [1:0]                        port_unique;
  logic [1:0][8:0]                   port_miss;
  logic [BANKS-1:0]                  merge_valid;
  logic [BANKS-1:0]                  fill_valid;
  logic [BANKS-1:0][4:0]             result_mshr;
  logic [BANKS-1:0][4:0]             result_id;
  logic [BANKS-1:0][8:0]             result_miss;
  logic [4:0]                        send_index;
  logic [MSHR_COUNT-1:0]             merge_write;
  logic [MSHR_COUNT-1:0][8:0]        merge_miss;
  logic                              send_any;

  // RESULT DECODE
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      merge_valid[b] = res_valid[b] & (res_data[b][RES_OUTCOME +: 4] == OUT_MERGE);
      fill_valid[b] = res_valid[b] & (res_data[b][RES_OUTCOME +: 4] == OUT_FILL_DONE);
      result_mshr[b] = res_data[b][RES_MSHR_ID +: 5];
      result_id[b] = res_data[b][RES_ID +: 5];
      result_miss[b] = {res_data[b][RES_ID +: 8], res_data[b][RES_SRC]};
    end
    for (int p = 0; p < 2; p++) begin
      port_write[p] = alloc_valid[p] & res_valid[alloc_bank[p]]
                      & (res_data[alloc_bank[p]][RES_OUTCOME +: 4] == OUT_MISS)
                      & res_data[alloc_bank[p]][RES_MSHR_USED];
      port_line[p] = res_data[alloc_bank[p]][RES_LINE +: LINE_W];
      port_way[p] = res_data[alloc_bank[p]][RES_WAY +: 3];
      port_unique[p] = res_data[alloc_bank[p]][RES_READ_UNIQUE];
      port_miss[p] = result_miss[alloc_bank[p]];
    end
  end

  // MERGE SELECT
  always_comb begin
    for (int i = 0; i < MSHR_COUNT; i++) begin
      merge_write[i] = 1'b0;
      merge_miss[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (merge_valid[b] && result_mshr[b] == 5'(i)) begin
          merge_write[i] = (count_q[i] != 3'd4);
          merge_miss[i] = merge_miss[i] | result_miss[b];
        end
      end
    end
  end

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      sent_q <= '0;
      granted_q <= '0;
      filled_q <= '0;
      retiring_q <= '0;
      count_q <= '0;
    end else begin
      for (int i = 0; i < MSHR_COUNT; i++) begin
        if (retiring_q[i] && !merge_hold[i]) begin
          valid_q[i] <= 1'b0;
          retiring_q[i] <= 1'b0;
        end
        if (retire_valid && retire_id == 5'(i)) begin
          retiring_q[i] <= 1'b1;
        end
        if (req_taken && send_index == 5'(i)) begin
          sent_q[i] <= 1'b1;
        end
        if (grant_sent && grant_sent_id == 5'(i)) begin
          granted_q[i] <= 1'b1;
        end
        for (int b = 0; b < BANKS; b++) begin
          if (fill_valid[b] && result_id[b] == 5'(i)) begin
            filled_q[i] <= 1'b1;
          end
        end
        if (merge_write[i]) begin
          count_q[i] <= count_q[i] + 3'd1;
        end
        for (int p = 0; p < 2; p++) begin
          if (port_write[p] && alloc_id[p] == 5'(i)) begin
            valid_q[i] <= 1'b1;
            sent_q[i] <= 1'b0;
            granted_q[i] <= 1'b0;
            filled_q[i] <= 1'b0;
            retiring_q[i] <= 1'b0;
            count_q[i] <= 3'd1;
          end
        end
      end
    end
  end

  // ENTRY CONTENTS
  always_ff @(posedge clk) begin
    for (int i = 0; i < MSHR_COUNT; i++) begin
      for (int p = 0; p < 2; p++) begin
        if (port_write[p] && alloc_id[p] == 5'(i)) begin
          line_q[i] <= port_line[p];
          way_q[i] <= port_way[p];
          unique_q[i] <= port_unique[p];
          mask_q[i] <= port_miss[p][0] ? 2'b10 : 2'b01;
          miss_q[i][0] <= port_miss[p];
        end
      end
      for (int k = 1; k < 4; k++) begin
        if (merge_write[i] && count_q[i][1:0] == 2'(k)) begin
          miss_q[i][k] <= merge_miss[i];
        end
      end
      if (merge_write[i]) begin
        mask_q[i] <= mask_q[i] | (merge_miss[i][0] ? 2'b10 : 2'b01);
      end
    end
  end

  // HOME-AGENT REQUEST
  always_comb begin
    send_any = 1'b0;
    send_index = '0;
    req_data = '0;
    for (int i = MSHR_COUNT - 1; i >= 0; i--) begin
      if (valid_q[i] && !sent_q[i]) begin
        send_any = 1'b1;
        send_index = 5'(i);
        req_data[HAREQ_KIND +: 2] = unique_q[i] ? HA_READ_UNIQUE : HA_READ_SHARED;
        req_data[HAREQ_ID +: 8] = 8'(i);
        req_data[HAREQ_LINE +: LINE_W] = line_q[i];
      end
    end
  end

  assign req_valid = send_any;

  // FILL READ PORT
  always_comb begin
    fill_count = '0;
    fill_miss = '0;
    for (int i = 0; i < MSHR_COUNT; i++) begin
      if (fill_id == 5'(i)) begin
        fill_count = count_q[i];
        fill_miss = miss_q[i];
      end
    end
  end

  // HUB VIEW
  always_comb begin
    for (int i = 0; i < MSHR_COUNT; i++) begin
      mshr_busy[i] = valid_q[i];
      mshr_match_en[i] = valid_q[i] & ~filled_q[i];
      mshr_merge_ok[i] = ~unique_q[i] & (count_q[i] != 3'd4) & ~granted_q[i];
    end
  end

  assign mshr_line = line_q;
  assign mshr_unique = unique_q;
  assign mshr_mask = mask_q;
  assign mshr_way = way_q;

endmodule
