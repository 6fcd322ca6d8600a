Moray-L2C interface
===================

Moray-L2C is the private L2 coherence controller slice of one server core. This note gives every port of the slice (`moray_l2c`) and of its tag-bank partition (`l2c_tag_bank`), the message formats on each link, the AHB-Lite registers, and what each port does around a reset. Everything a testbench needs to drive and check the slice is here. Field positions are also in `rtl/l2c_pkg.sv`, which the RTL and the testbench both import.

All top-level ports are registered at the pins. Times are in `clk` cycles unless a port belongs to `hclk`. A transfer on a valid/ready link happens at a rising edge where both are high.

Address fields
--------------

A line address is physical address bits [45:6], 40 bits, and is what every message carries.

.. list-table::
   :header-rows: 1

   * - field
     - physical address bits
     - line address bits
   * - line offset
     - [5:0]
     - (not carried)
   * - bank
     - [7:6]
     - [1:0]
   * - set within the bank
     - [15:8]
     - [9:2]
   * - tag
     - [45:16]
     - [39:10]

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - `clk`
     - in
     - core clock, 1.111 ns (0.9 GHz); runs all coherence logic and the BIST
   * - `rst_n`
     - in
     - core-domain reset, active low, asynchronous at the pin; passes a two-flop synchronizer
   * - `hclk`
     - in
     - fabric clock, 2.222 ns (450 MHz), asynchronous to `clk`; runs only the AHB-Lite slave, so it may be stopped while coherence traffic runs
   * - `hresetn`
     - in
     - fabric-domain reset, active low, asynchronous at the pin; passes a two-flop synchronizer

Each reset is synchronized in its own domain and is synchronous everywhere else. The synchronized reset is called the internal reset below. It asserts as soon as the pin falls and releases at the second `clk` (or `hclk`) edge after the pin rises.

L1 request link (`l1_req`)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - `l1_req_valid`
     - in
     - 1
   * - `l1_req_ready`
     - out
     - 1
   * - `l1_req_data`
     - in
     - 80

.. list-table:: `l1_req_data` fields
   :header-rows: 1

   * - bits
     - field
     - values
   * - [1:0]
     - opcode
     - 0 `GET_S` (read), 1 `GET_M` (read for ownership, L1D only), 2 `PUT_M` (L1D asks to write back a modified line and give it up)
   * - [2]
     - source
     - 0 L1I, 1 L1D
   * - [10:3]
     - transaction id
     - chosen by the L1, returned in the grant
   * - [50:11]
     - line address
     -
   * - [79:51]
     - reserved
     - sent as zero, ignored

The L1s send no message for a clean line that they drop, so the inclusion bits are a superset of the real holders. An L1 may have any number of requests outstanding, each with its own transaction id. L1I sends only `GET_S`. L1D may have a `GET_S` and a `GET_M` of one line outstanding, and the `GET_M` may be granted first. The later `GRANT_S` then comes with a `READ_TO_L1` of the arrays' line, which is older than the L1's own, while the slice still records L1D as the owner. An L1 that holds a line modified therefore keeps its copy and its modified state when the line of another grant for it arrives.

L1 response link (`l1_rsp`)
---------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - `l1_rsp_valid`
     - out
     - 1
   * - `l1_rsp_ready`
     - in
     - 1
   * - `l1_rsp_data`
     - out
     - 80

.. list-table:: `l1_rsp_data` fields
   :header-rows: 1

   * - bits
     - field
     - values
   * - [2:0]
     - opcode
     - 0 `GRANT_S`, 1 `GRANT_M`, 2 `WB_GRANT` (send the line on `l1_wb` now), 3 `WB_CANCEL` (the `PUT_M` is void, send nothing), 4 `INV` (back-invalidation)
   * - [3]
     - destination
     - 0 L1I, 1 L1D
   * - [11:4]
     - transaction id
     - of the request for grants and write-back answers; zero for `INV`
   * - [51:12]
     - line address
     -
   * - [79:52]
     - reserved
     - zero

Messages to one L1 leave in the order the slice decides them. Once `l1_rsp_valid` is high, it and `l1_rsp_data` hold their values until the transfer. The line data of a grant does not travel on this link: the data arrays deliver it to the L1 on their own path, steered by `da_cmd` (see below). The L1 may hold `l1_rsp_ready` low for a bounded time only, and never waits for one of its own requests before taking a response.

L1 writeback link (`l1_wb`)
---------------------------

`l1_wb` is the L1s' response channel. It carries back-invalidation acknowledgements, with or without the line, and the line of a granted `PUT_M`.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - `l1_wb_valid`
     - in
     - 1
   * - `l1_wb_ready`
     - out
     - 1
   * - `l1_wb_data`
     - in
     - 128, one beat (a quarter line, beat 0 first)
   * - `l1_wb_info`
     - in
     - 8

.. list-table:: `l1_wb_info` fields
   :header-rows: 1

   * - bits
     - field
     - values
   * - [1:0]
     - kind
     - 0 `ACK` (one transfer, no data), 1 `ACK_DATA` (four beats), 2 `WB_DATA` (four beats)
   * - [2]
     - source
     - 0 L1I, 1 L1D
   * - [4:3]
     - beat
     - 0 to 3; 0 for `ACK`
   * - [5]
     - last
     - 1 on the last transfer of a message
   * - [7:6]
     - reserved
     - zero

Each L1 answers every `INV` and every `WB_GRANT` it receives, in the order it received them, and sends the beats of one message without another L1 message between them. Idle cycles may separate the beats of one message, since the slice uses only the message's last transfer and `DA_WB_DELAY` counts from it. An L1 holding the line modified answers `INV` with `ACK_DATA`. An L1 whose `PUT_M` is still waiting for its answer and which receives `INV` for that line answers `ACK_DATA` and later takes `WB_CANCEL` for the `PUT_M`. The slice holds `l1_wb_ready` high outside reset, so an acknowledgement never waits for a request.

Data-array write timing. The data arrays capture every `l1_wb` beat. The slice writes a line that stays in the L2 with a `WRITE_L1WB` command on `da_cmd` that leaves the pins exactly `DA_WB_DELAY` = 4 cycles after the edge that accepted the message's last beat (the command is valid at the pins in the cycle after edge T+3 when the last beat was taken at edge T). The arrays keep the last eight beats (two messages) of each L1 source, because an L1 can send a second message while the first one's command is still due, and drop beats that no command writes (the line then leaves the slice through the victim buffer instead, or it was clean). A `WRITE_L1WB` takes its bank's command slot at the pins in that cycle. A bank command displaced by it leaves one cycle later from a one-entry hold in the top, which always drains because a bank sends at most one command every two cycles. Only `WRITE_L1WB` has a fixed timing.

Home-agent links (`ha_dn`, `ha_req`, `ha_rsp`)
----------------------------------------------

Three ordered, credit-based channels. A sender may send one transfer per credit it holds. A receiver returns one credit with a one-cycle pulse on its credit port.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - `ha_dn_valid`
     - in
     - 1
     - probe or grant from the home agent
   * - `ha_dn_data`
     - in
     - 64
     -
   * - `ha_dn_credit`
     - out
     - 1
     - one credit back to the home agent
   * - `ha_req_valid`
     - out
     - 1
     - request from the slice
   * - `ha_req_data`
     - out
     - 64
     -
   * - `ha_req_credit`
     - in
     - 1
     - one credit back to the slice
   * - `ha_rsp_valid`
     - out
     - 1
     - probe response or data beat from the slice
   * - `ha_rsp_data`
     - out
     - 144
     -
   * - `ha_rsp_credit`
     - in
     - 1
     - one credit back to the slice

.. list-table:: `ha_dn_data` fields
   :header-rows: 1

   * - bits
     - field
     - values
   * - [2:0]
     - kind
     - 0 `PROBE_INV`, 1 `PROBE_SHARED`, 2 `GRANT_S`, 3 `GRANT_E`, 4 `GRANT_M`, 5 `WB_GRANT`. `READ_SHARED` is answered by `GRANT_S`, `GRANT_E` or `GRANT_M`, and `READ_UNIQUE` by `GRANT_E` or `GRANT_M`. `GRANT_S` to a `READ_UNIQUE` is forbidden input, because that fill always becomes `OWNED_L1D`
   * - [10:3]
     - id
     - probe id chosen by the home agent; for grants, the MSHR index of the request; for `WB_GRANT`, the victim-buffer index of the request
   * - [50:11]
     - line address
     -
   * - [63:51]
     - reserved
     - zero

.. list-table:: `ha_req_data` fields
   :header-rows: 1

   * - bits
     - field
     - values
   * - [1:0]
     - kind
     - 0 `READ_SHARED`, 1 `READ_UNIQUE`, 2 `WRITEBACK`
   * - [9:2]
     - id
     - MSHR index for reads, victim-buffer index for `WRITEBACK`
   * - [49:10]
     - line address
     -
   * - [63:50]
     - reserved
     - zero

.. list-table:: `ha_rsp_data` fields
   :header-rows: 1

   * - bits
     - field
     - values
   * - [127:0]
     - payload
     - a data beat, or for a header the fields below
   * - [129:128]
     - kind
     - 0 `PROBE_ACK` (header), 1 `PROBE_DATA` (beat), 2 `WB_DATA` (beat), 3 `WB_CANCEL` (header)
   * - [131:130]
     - beat
     - 0 to 3; 0 for a header
   * - [139:132]
     - id
     - probe id for `PROBE_*`, victim-buffer index for `WB_*`
   * - [143:140]
     - reserved
     - zero

.. list-table:: `PROBE_ACK` payload
   :header-rows: 1

   * - bits
     - field
     - values
   * - [1:0]
     - result
     - 0 not present, 1 present and clean, 2 data follows
   * - [41:2]
     - line address
     -

Credits. After the internal `clk` reset releases, the slice returns `DN_CREDITS` = 4 credits on `ha_dn_credit`, one pulse a cycle, and the home agent's counter for `ha_dn` starts from zero with the reset. The home agent returns its own credits for `ha_req` and `ha_rsp` the same way after the reset, and the slice's counters start from zero (at most 15 each).

Order. Every `ha_dn` message becomes a lookup in its line's bank, in arrival order, so a probe and a grant to one line are handled in the order they arrived. A `PROBE_ACK` with result 2 is followed by four `PROBE_DATA` beats with the same id, which may be interleaved with other `ha_rsp` transfers. After a `WRITEBACK` request the slice sends four `WB_DATA` beats after `WB_GRANT`, or one `WB_CANCEL` header where a probe took the line's data first.

Data arrays (`da_cmd`, `da_rdata`)
----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - `da_cmd_valid`
     - out
     - 4
     - one command slot for each bank
   * - `da_cmd_data`
     - out
     - 128
     - bank b's command in bits [32b+31:32b]
   * - `da_rdata_valid`
     - in
     - 1
     -
   * - `da_rdata`
     - in
     - 128
     - one beat of a line read by `READ_TO_SLICE`

.. list-table:: Command fields (32 bits a bank)
   :header-rows: 1

   * - bits
     - field
     - values
   * - [2:0]
     - opcode
     - 1 `READ_TO_L1`, 2 `READ_TO_SLICE`, 3 `WRITE_FILL`, 4 `WRITE_L1WB`
   * - [10:3]
     - set within the bank
     -
   * - [13:11]
     - way
     -
   * - [15:14]
     - L1 mask
     - bit 0 L1I, bit 1 L1D: receivers of the line for `READ_TO_L1` and `WRITE_FILL`; the source L1 for `WRITE_L1WB`
   * - [23:16]
     - id
     - the MSHR index of the grant for `WRITE_FILL` (the arrays take the grant's data from the home agent by it)
   * - [31:24]
     - reserved
     - zero

`READ_TO_SLICE` returns the line on `da_rdata` as four beats in consecutive cycles, beat 0 first. Beat 0 may be taken at the fourth edge after the edge at which the arrays took the command (`DA_READ_LATENCY` = 4), or later, and the last beat is taken no later than 256 cycles after the command. Lines come back in the order of their commands at the pins, and commands of the same cycle count in bank order. `da_rdata` has no ready: the slice reserves a victim-buffer line before it issues every `READ_TO_SLICE`, and each beat is written there.

The arrays apply each bank's commands in the order they reach the pins, so a read after a write to the same line returns the written data. A command behind a `WRITE_FILL` whose data from the home agent has not arrived yet waits for it.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - `ahb_hsel`
     - in
     - 1
   * - `ahb_haddr`
     - in
     - 12
   * - `ahb_htrans`
     - in
     - 2
   * - `ahb_hwrite`
     - in
     - 1
   * - `ahb_hsize`
     - in
     - 3
   * - `ahb_hwdata`
     - in
     - 32
   * - `ahb_hready`
     - in
     - 1
   * - `ahb_hrdata`
     - out
     - 32
   * - `ahb_hreadyout`
     - out
     - 1
   * - `ahb_hresp`
     - out
     - 1

Only 32-bit transfers are supported. The slave answers every transfer with zero wait states and OKAY, except that a write to a read-only register is ignored and an access to an unused address reads zero. Register bits that the table does not list (`BIST_CTRL` above bit 0, `SLICE_INFO` above bit 4) read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - `ID`
     - RO
     - 0x4C32_4301
   * - 0x004
     - `BIST_CTRL`
     - RW
     - bit 0 `start`: a level; a run starts on its rising edge as seen in `clk`
   * - 0x008
     - `BIST_STATUS`
     - RO
     - bit 0 `done`, bit 1 `fail` (any macro failed); both read 0 until a run that started after the last write of `start` = 1 has finished
   * - 0x00C
     - `BIST_FAIL`
     - RO
     - bits [21:0]: a fail flag for each macro, valid while `done` is 1
   * - 0x010 + 4k
     - `BIST_ADDR[k]`
     - RO
     - bits [7:0]: first failing address of macro k (k = 0 to 21), valid while its fail flag is 1
   * - 0x080
     - `ERROR_STATUS`
     - RO
     - bit 0: a tag or state parity error has been seen since the last `clk` reset
   * - 0x084
     - `SLICE_INFO`
     - RO
     - bits [4:0]: `MSHR_COUNT`

Macro numbering: macro k = 5b + m is bank b's SRAM m, where m = 0 to 3 are the tag SRAMs for ways {0,1} to {6,7} and m = 4 is the state SRAM. Macros 20 and 21 are the victim-buffer SRAMs for data bits [63:0] and [127:64].

BIST sequence. Software writes `start` = 1, polls `BIST_STATUS` until `done`, reads the results, and writes `start` = 0 before the next run. A run takes `FIGURE mbist_cycles` cycles of `clk` (under 6,000), runs March C- on all 22 macros in parallel, and leaves every tag and state word zero, so the cache holds no valid line after it. Traffic must be idle during a run, and lookups that arrive wait until it ends.

The slice passes `start` to `clk` as a level that changes only after `clk` has acknowledged the level before it. A write of `start` = 1 after a 0 is therefore always followed by a rising edge in `clk`, however soon it follows the 0. The edge reaches `clk` a few `hclk` cycles later than usual when the 0 has not been acknowledged yet, and writes that close together may share one edge. An edge that arrives while a run is going starts a new run as soon as that run ends, with no `done` in between. After a write of `start` = 1, `done` reads 0 until `clk` has acknowledged the write's edge and a run that started at or after that edge has ended. This holds also when the write falls within a few cycles of the end of the run before it, whose `done` is then never reported. A write of `start` = 1 while it is already 1 starts no run, and `done` then reports the run that is going.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - `scan_en`
     - in
     - 1
     - shift enable for every chain, also the clock gates' test enable
   * - `scan_in`
     - in
     - `SCAN_CHAINS`
     - one input a chain
   * - `scan_out`
     - out
     - `SCAN_CHAINS`
     - one output a chain; tied low in the RTL and stitched after placement

At the top `SCAN_CHAINS` = 47: chains 0 to 13 are the top's `clk` chains, chain 14 the top's `hclk` chain, and chains 15 + 8b to 22 + 8b are bank b's. Each partition has eight chains of its own. The counts follow the first synthesis: the top has about 8,360 `clk` flops at `MSHR_COUNT` = 24, which gives 14 chains of about 600 flops against the plan's 640, and a partition has 1,634 flops at synthesis in 8 chains of about 205.

Resets alone
------------

While a domain's internal reset is asserted, no port of that domain accepts a transfer: `l1_req_ready` and `l1_wb_ready` are low, `l1_rsp_valid`, `ha_req_valid`, `ha_rsp_valid` and every `da_cmd_valid` are low, `ha_dn_credit` is low, and `ahb_hreadyout` is low. Each ready and credit output is gated by the internal reset after its pin register, so it falls at the same edge as the reset takes effect.

A reset of `clk` alone:

- resets every queue, MSHR, victim-buffer line, probe and credit counter, so traffic in flight is lost;
- invalidates every line: after the internal reset releases, each bank writes zero to all 256 state words (256 cycles), and lookups accepted meanwhile wait in the request queues;
- is a link reset for the home agent: `ha_dn` messages that arrive during it are dropped, and the home agent's credit counters restart with it;
- stops a BIST run; `done` then reads 0 until a new run ends, and a reset alone never starts a run;
- leaves the AHB side working: registers stay readable and `BIST_CTRL` keeps its value.

The arrays are not reset with the slice and still return the lines read before a reset of `clk`. The slice drops their beats, because it takes a beat on `da_rdata` only while a `READ_TO_SLICE` sent since the release is owed. It sends none before its state clear ends, and the arrays' read limit of 256 cycles brings every earlier line in before then. The L1s must be reset with `rst_n`, because the slice forgets every `INV` and `WB_GRANT` whose answer is owed at the reset, and would take a late answer on `l1_wb` for a later one.

A reset of `hclk` alone resets `BIST_CTRL` (so `start` reads 0) and the AHB slave. It does not start, stop or disturb a BIST run or any traffic. After it, `done` reads 0 until a run that starts after the reset ends, so a run that began before the reset is never reported. A `start` written while that run is still going starts a new run as soon as it ends, and `done` reads 0 until that new run has ended, also when the write falls within a few cycles of the old run's end.

Ports accept transfers in the first cycle after their internal reset releases.

Partition `l2c_tag_bank`
------------------------

The partition is one tag bank: request queue, replay buffer, tag pipeline, data-array command register and BIST collar, with five `fakeram_256x64`. Every port is registered inside the partition on at least one side, as the port budgets in the specification assume.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - `clk`
     - in
     - 1
     -
   * - `rst_n`
     - in
     - 1
     - synchronous, from the top's synchronizer
   * - `req_valid`
     - in
     - 1
     - a request from the router
   * - `req_data`
     - in
     - 64
     - request format below
   * - `req_credit`
     - out
     - 3
     - one-cycle pulse returning a queue entry: bit 0 up class, bit 1 down class, bit 2 acknowledgement class
   * - `lkp_valid`
     - out
     - 1
     - a lookup was issued (from the issue register)
   * - `lkp_line`
     - out
     - 40
     - its line address
   * - `lkp_need`
     - out
     - 3
     - bit 0 may allocate an MSHR, bit 1 may need a victim-buffer line for an eviction, bit 2 may need one for a probe
   * - `mch_data`
     - in
     - 40
     - the hub's answer, registered in the hub, format below
   * - `res_valid`
     - out
     - 1
     - a lookup's result
   * - `res_data`
     - out
     - 128
     - result format below
   * - `rsp_stall`
     - in
     - 1
     - the top's response queues are nearly full: issue no lookup but acknowledgements
   * - `da_cmd_valid`
     - out
     - 1
     -
   * - `da_cmd_data`
     - out
     - 32
     - command format above
   * - `bist_en`
     - in
     - 1
     - BIST select for the SRAM multiplexers
   * - `bist_op`
     - in
     - 4
     - bit 0 read, bit 1 write, bit 2 data background, bit 3 compare this read
   * - `bist_addr`
     - in
     - 8
     -
   * - `bist_clear`
     - in
     - 1
     - clear the fail flags and first-fail addresses (at a run's start)
   * - `bist_fail`
     - out
     - 5
     - fail flag for each SRAM
   * - `bist_fail_addr`
     - out
     - 40
     - first failing address of SRAM m in bits [8m+7:8m]
   * - `scan_en`
     - in
     - 1
     -
   * - `scan_in`
     - in
     - 8
     -
   * - `scan_out`
     - out
     - 8
     -

.. list-table:: `req_data` fields
   :header-rows: 1

   * - bits
     - field
     - values
   * - [2:0]
     - kind
     - 0 `GET_S`, 1 `GET_M`, 2 `PUT_M` (up class); 3 `PROBE_INV`, 4 `PROBE_SHARED`, 5 `GRANT`, 6 `WB_GRANT` (down class); 7 `ACK` (acknowledgement class)
   * - [42:3]
     - line address
     -
   * - [43]
     - source L1
     - for up-class kinds and `ACK`
   * - [51:44]
     - id
     - transaction id (up class); probe-queue index (probes); MSHR index in [48:44] and that MSHR's way in [51:49] (`GRANT`); victim-buffer index (`WB_GRANT`); back-invalidation table index (`ACK`)
   * - [53:52]
     - grant state
     - for `GRANT`: 0 S, 1 E, 2 M
   * - [54]
     - final
     - for `ACK`: the last acknowledgement of its back-invalidation, which clears the lock
   * - [55]
     - with data
     - for `ACK`: the L1 returned the line, which was written to the arrays
   * - [63:56]
     - reserved
     - zero

.. list-table:: `mch_data` fields (the hub's answer, valid in the cycle after `lkp_valid`)
   :header-rows: 1

   * - bits
     - field
     - description
   * - [0]
     - mshr_hit
     - an MSHR holds this line
   * - [5:1]
     - mshr_id
     - that MSHR
   * - [6]
     - mshr_merge_ok
     - it takes one more `GET_S` merge (its request is `READ_SHARED`, under four misses, grant not yet sent to the bank)
   * - [7]
     - mshr_unique
     - any of its misses is a `GET_M`
   * - [9:8]
     - mshr_mask
     - L1 mask of its misses (for a `GRANT` lookup's inclusion bits)
   * - [12:10]
     - reserved
     - zero
   * - [13]
     - vb_hit
     - a victim-buffer line holds this line
   * - [17:14]
     - vb_id
     - that line
   * - [18]
     - vb_data_ok
     - its data is complete and it may answer a probe
   * - [19]
     - vb_dirty
     - its data has not been given to the home agent yet
   * - [20]
     - alloc_mshr_ok
     - a free MSHR is reserved for this lookup
   * - [25:21]
     - alloc_mshr_id
     -
   * - [26]
     - alloc_vb_ok
     - a free victim-buffer line is reserved for this lookup
   * - [30:27]
     - alloc_vb_id
     -
   * - [31]
     - bi_ok
     - a back-invalidation table entry is free for this lookup (the hub sets it while at least eight entries are free, because two lookups of each bank can lie between an answer and the table write)
   * - [39:32]
     - reserved
     - zero

.. list-table:: `res_data` fields
   :header-rows: 1

   * - bits
     - field
     - description
   * - [2:0]
     - kind
     - the lookup's kind
   * - [6:3]
     - outcome
     - 0 `REPLAY`, 1 `HIT`, 2 `MISS`, 3 `MERGE`, 4 `BACK_INV`, 5 `PUT_GRANT`, 6 `PUT_STALE`, 7 `PROBE_DONE`, 8 `FILL_DONE`, 9 `WB_SEND`, 10 `ACK_DONE`
   * - [46:7]
     - line address
     -
   * - [49:47]
     - way
     -
   * - [50]
     - source L1
     -
   * - [58:51]
     - id
     - as in the request
   * - [60:59]
     - L1 mask
     - `BACK_INV`: the L1s to invalidate; `HIT`: the requester
   * - [62:61]
     - probe result
     - as in `PROBE_ACK`
   * - [63]
     - grant unique
     - `HIT` or `FILL_DONE` grants ownership (`GRANT_M`)
   * - [64]
     - mshr_used
     - the reserved MSHR was allocated (`MISS`)
   * - [69:65]
     - mshr_id
     - allocated or merged MSHR
   * - [70]
     - vb_used
     - the reserved victim-buffer line was taken (dirty victim or probe data)
   * - [74:71]
     - vb_id
     -
   * - [75]
     - victim
     - a dirty victim moved to the victim buffer
   * - [115:76]
     - victim line address
     - the dirty victim's line; for `BACK_INV`, the line to invalidate (the lookup's own line or its victim's)
   * - [116]
     - read unique
     - `MISS`: the MSHR requests `READ_UNIQUE`
   * - [117]
     - parity error
     - a tag or state parity error was seen
   * - [127:118]
     - reserved
     - zero
