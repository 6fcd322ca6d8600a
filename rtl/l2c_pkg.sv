// Shared sizes, opcodes and message field positions of the slice.
package l2c_pkg;

  // SIZES
  localparam int LINE_W = 40;
  localparam int SET_W = 8;
  localparam int TAG_W = 30;
  localparam int WAYS = 8;
  localparam int BANKS = 4;
  localparam int VB_LINES = 16;
  localparam int PROBES = 16;
  localparam int BI_ENTRIES = 16;
  localparam int DN_CREDITS = 4;
  localparam int DA_READ_LATENCY = 4;
  localparam int DA_WB_DELAY = 4;
  localparam int BANK_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 15;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + BANKS * BANK_SCAN_CHAINS;

  // BANK QUEUE SIZES
  localparam int UP_ENTRIES = 8;
  localparam int DN_ENTRIES = 6;
  localparam int ACK_ENTRIES = 2;
  localparam int REPLAY_ENTRIES = 8;

  // L1 REQUEST
  localparam logic [1:0] L1_GET_S = 2'd0;
  localparam logic [1:0] L1_GET_M = 2'd1;
  localparam logic [1:0] L1_PUT_M = 2'd2;
  localparam int L1REQ_OP = 0;       // [1:0]
  localparam int L1REQ_SRC = 2;
  localparam int L1REQ_TXN = 3;      // [10:3]
  localparam int L1REQ_LINE = 11;    // [50:11]

  // L1 RESPONSE
  localparam logic [2:0] L1_GRANT_S = 3'd0;
  localparam logic [2:0] L1_GRANT_M = 3'd1;
  localparam logic [2:0] L1_WB_GRANT = 3'd2;
  localparam logic [2:0] L1_WB_CANCEL = 3'd3;
  localparam logic [2:0] L1_INV = 3'd4;
  localparam int L1RSP_OP = 0;       // [2:0]
  localparam int L1RSP_DST = 3;
  localparam int L1RSP_TXN = 4;      // [11:4]
  localparam int L1RSP_LINE = 12;    // [51:12]

  // L1 WRITEBACK INFO
  localparam logic [1:0] WB_ACK = 2'd0;
  localparam logic [1:0] WB_ACK_DATA = 2'd1;
  localparam logic [1:0] WB_WB_DATA = 2'd2;
  localparam int WBINFO_KIND = 0;    // [1:0]
  localparam int WBINFO_SRC = 2;
  localparam int WBINFO_BEAT = 3;    // [4:3]
  localparam int WBINFO_LAST = 5;

  // HOME AGENT DOWN
  localparam logic [2:0] HA_PROBE_INV = 3'd0;
  localparam logic [2:0] HA_PROBE_SHARED = 3'd1;
  localparam logic [2:0] HA_GRANT_S = 3'd2;
  localparam logic [2:0] HA_GRANT_E = 3'd3;
  localparam logic [2:0] HA_GRANT_M = 3'd4;
  localparam logic [2:0] HA_WB_GRANT = 3'd5;
  localparam int HADN_KIND = 0;      // [2:0]
  localparam int HADN_ID = 3;        // [10:3]
  localparam int HADN_LINE = 11;     // [50:11]

  // HOME AGENT REQUEST
  localparam logic [1:0] HA_READ_SHARED = 2'd0;
  localparam logic [1:0] HA_READ_UNIQUE = 2'd1;
  localparam logic [1:0] HA_WRITEBACK = 2'd2;
  localparam int HAREQ_KIND = 0;     // [1:0]
  localparam int HAREQ_ID = 2;       // [9:2]
  localparam int HAREQ_LINE = 10;    // [49:10]

  // HOME AGENT RESPONSE
  localparam logic [1:0] HA_PROBE_ACK = 2'd0;
  localparam logic [1:0] HA_PROBE_DATA = 2'd1;
  localparam logic [1:0] HA_WB_DATA = 2'd2;
  localparam logic [1:0] HA_WB_CANCEL = 2'd3;
  localparam int HARSP_KIND = 128;   // [129:128]
  localparam int HARSP_BEAT = 130;   // [131:130]
  localparam int HARSP_ID = 132;     // [139:132]
  localparam logic [1:0] PROBE_NOT_PRESENT = 2'd0;
  localparam logic [1:0] PROBE_CLEAN = 2'd1;
  localparam logic [1:0] PROBE_DATA_FOLLOWS = 2'd2;

  // DATA-ARRAY COMMAND
  localparam logic [2:0] DA_READ_TO_L1 = 3'd1;
  localparam logic [2:0] DA_READ_TO_SLICE = 3'd2;
  localparam logic [2:0] DA_WRITE_FILL = 3'd3;
  localparam logic [2:0] DA_WRITE_L1WB = 3'd4;
  localparam int DACMD_OP = 0;       // [2:0]
  localparam int DACMD_SET = 3;      // [10:3]
  localparam int DACMD_WAY = 11;     // [13:11]
  localparam int DACMD_MASK = 14;    // [15:14]
  localparam int DACMD_ID = 16;      // [23:16]

  // BANK REQUEST
  localparam logic [2:0] RQ_GET_S = 3'd0;
  localparam logic [2:0] RQ_GET_M = 3'd1;
  localparam logic [2:0] RQ_PUT_M = 3'd2;
  localparam logic [2:0] RQ_PROBE_INV = 3'd3;
  localparam logic [2:0] RQ_PROBE_SHARED = 3'd4;
  localparam logic [2:0] RQ_GRANT = 3'd5;
  localparam logic [2:0] RQ_WB_GRANT = 3'd6;
  localparam logic [2:0] RQ_ACK = 3'd7;
  localparam int RQ_KIND = 0;        // [2:0]
  localparam int RQ_LINE = 3;        // [42:3]
  localparam int RQ_SRC = 43;
  localparam int RQ_ID = 44;         // [51:44]
  localparam int RQ_FILL_WAY = 49;   // [51:49] a grant's way, above its MSHR index
  localparam int RQ_GSTATE = 52;     // [53:52]
  localparam int RQ_FINAL = 54;
  localparam int RQ_WITH_DATA = 55;

  // HUB ANSWER
  localparam int MCH_MSHR_HIT = 0;
  localparam int MCH_MSHR_ID = 1;    // [5:1]
  localparam int MCH_MERGE_OK = 6;
  localparam int MCH_UNIQUE = 7;
  localparam int MCH_MASK = 8;       // [9:8]
  localparam int MCH_VB_HIT = 13;
  localparam int MCH_VB_ID = 14;     // [17:14]
  localparam int MCH_VB_DATA_OK = 18;
  localparam int MCH_VB_DIRTY = 19;
  localparam int MCH_ALLOC_MSHR_OK = 20;
  localparam int MCH_ALLOC_MSHR_ID = 21; // [25:21]
  localparam int MCH_ALLOC_VB_OK = 26;
  localparam int MCH_ALLOC_VB_ID = 27;   // [30:27]
  localparam int MCH_BI_OK = 31;

  // BANK RESULT
  localparam logic [3:0] OUT_REPLAY = 4'd0;
  localparam logic [3:0] OUT_HIT = 4'd1;
  localparam logic [3:0] OUT_MISS = 4'd2;
  localparam logic [3:0] OUT_MERGE = 4'd3;
  localparam logic [3:0] OUT_BACK_INV = 4'd4;
  localparam logic [3:0] OUT_PUT_GRANT = 4'd5;
  localparam logic [3:0] OUT_PUT_STALE = 4'd6;
  localparam logic [3:0] OUT_PROBE_DONE = 4'd7;
  localparam logic [3:0] OUT_FILL_DONE = 4'd8;
  localparam logic [3:0] OUT_WB_SEND = 4'd9;
  localparam logic [3:0] OUT_ACK_DONE = 4'd10;
  localparam int RES_KIND = 0;       // [2:0]
  localparam int RES_OUTCOME = 3;    // [6:3]
  localparam int RES_LINE = 7;       // [46:7]
  localparam int RES_WAY = 47;       // [49:47]
  localparam int RES_SRC = 50;
  localparam int RES_ID = 51;        // [58:51]
  localparam int RES_MASK = 59;      // [60:59]
  localparam int RES_PROBE = 61;     // [62:61]
  localparam int RES_UNIQUE = 63;
  localparam int RES_MSHR_USED = 64;
  localparam int RES_MSHR_ID = 65;   // [69:65]
  localparam int RES_VB_USED = 70;
  localparam int RES_VB_ID = 71;     // [74:71]
  localparam int RES_VICTIM = 75;
  localparam int RES_VICTIM_LINE = 76; // [115:76]
  localparam int RES_READ_UNIQUE = 116;
  localparam int RES_PARITY = 117;

  // LINE STATES
  localparam logic [2:0] ST_I = 3'd0;
  localparam logic [2:0] ST_S = 3'd1;
  localparam logic [2:0] ST_E = 3'd2;
  localparam logic [2:0] ST_O = 3'd3;
  localparam logic [2:0] ST_M = 3'd4;
  localparam logic [2:0] ST_OWNED_L1D = 3'd5;

  // BANK INTERNALS
  localparam int BANK_REQUEST_W = RQ_WITH_DATA + 1;
  localparam int REPLAY_SLOT_W = $clog2(REPLAY_ENTRIES);

endpackage
