Moray-L2C specification
=======================

Moray-L2C is the private L2 coherence controller slice of one server core, built in ASAP7 for a 0.9 GHz core clock. It holds the tags, coherence state and replacement state of a 512 KB, 8-way L2 with 64-byte lines and 46-bit physical addresses. It moves coherence traffic between the core's two L1 caches (instruction and data), the home agent and the data arrays, which are a neighboring block. The slice is one hard macro, `moray_l2c`, with four copies of a hardened tag-bank partition, `l2c_tag_bank` (instances `u_bank0` to `u_bank3`). The 64-core server part carries 64 slices and client parts reuse the same macro.

Ports, message formats and registers are given in the note "Moray-L2C interface". The rules that decide each lookup are in the note "Moray-L2C protocol and tag pipeline".

Design
------

The L2 has 8192 lines in 1024 sets of eight ways. Sets are interleaved over four tag banks by address bits [7:6], and each bank holds 256 sets in five single-port 256x64 SRAMs. Four of them hold the tag and parity of two ways each. The fifth holds the state word of each set, with the MOESI state, the two L1 inclusion bits, the lock and reserved bits of all eight ways and the pseudo-LRU tree. A state change therefore writes no tag. The slice keeps line data only for lines that leave it, in a 16-line victim buffer.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - capacity
     - 512 KB, 8192 lines of 64 bytes, 8 ways
   * - address
     - 46-bit physical, 40-bit line address [45:6]
   * - banks
     - 4, selected by [7:6], 256 sets each selected by [15:8]
   * - tag
     - 30 bits [45:16], one parity bit
   * - MSHRs
     - `MSHR_COUNT` = 24 (12 to 24 accepted), up to four merged L1 misses each
   * - probe queue
     - 16 probes
   * - victim buffer
     - 16 lines in two `fakeregfile_64x64`
   * - back-invalidation table
     - 16 entries
   * - SRAM macros
     - 20 `fakeram_256x64` (5 a bank), 2 `fakeregfile_64x64` (top)
   * - cells
     - 11,300 a partition and 59,300 at the top, 104,500 in all (frozen RTL)

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - contents
   * - top
     - `l2c_l1_port`
     - L1 request, response and writeback links, skid registers at the west pins, acknowledgements passed to the back-invalidation table
   * - top
     - `l2c_bank_router`
     - steers requests, probes, grants and acknowledgements to a bank by line address bits [1:0], with per-bank credits for three classes
   * - top
     - `l2c_mshr_file`
     - `MSHR_COUNT` entries, each with a line address, the reserved way, the request kind and up to four merged misses
   * - top
     - `l2c_probe_queue`
     - 16 probes from the home agent, and the 16-entry back-invalidation table, which matches L1 answers and issues `WRITE_L1WB`
   * - top
     - `l2c_victim_buffer`
     - 16 lines, an address CAM and the line data in two `fakeregfile_64x64`
   * - top
     - `l2c_match_hub`
     - compares each bank's lookup with the MSHRs and victim lines, reserves free entries, answers on `mch_data`
   * - top
     - `l2c_home_port`
     - the three ordered, credit-based home-agent channels
   * - top
     - `l2c_ahb_regs`
     - AHB-Lite slave on `hclk`, BIST control and status, the clock-domain crossings
   * - top
     - `l2c_mbist_ctrl`
     - March C- sequencer on `clk` for all 22 macros
   * - partition
     - `l2c_bank_request_queue`
     - 16 entries in three classes: up (8), down (6), acknowledgement (2)
   * - partition
     - `l2c_bank_replay_buffer`
     - 8 entries for lookups that the hub, a lock or a reservation refused
   * - partition
     - `l2c_tag_pipeline`
     - issue, read and decide stages, tag compare, parity, pseudo-LRU, next state
   * - partition
     - `l2c_da_command`
     - one data-array command for each accepted lookup that needs data
   * - partition
     - `l2c_mbist_collar`
     - BIST multiplexers, comparators and first-fail capture for the five SRAMs
   * - both
     - wrappers
     - `l2c_sram_sp256x64`, `l2c_sram_2p64x64`, `l2c_clock_gate`, `l2c_sync2`, `l2c_reset_sync`

Floorplan and clocking
----------------------

The slice is an L in a square of side S = 291.6 um. The core's clock and power controller takes the north-east quarter (S/2 by S/2, 145.8 by 145.8 um), which is outside the slice. Banks are identical hard macros placed in three orientations. A horizontal top-level spine runs from the west edge (L1) to the east edge (home agent), and banks 0, 1 and 2 touch it. The coordinates below are those that the floorplan script gives with the partition's LEF (139.536 by 72.36 um).

::

    y (um)
    291.60 +---------------------+ . . . . . . . . . . . . . . . . . . . +
           | port strip          |                                       .
    286.20 +-------------------+ |                                       .
           | bank 3 (MX)       | |   clock and power controller          .
    213.84 +-------------------+ |   (notch)                             .
           | channel             |                                       .
    201.96 +-------------------+ |                                       .
           | bank 2 (MX)       | |                                       .
           |                   | o---------------------------------------+ 145.80
    129.60 +-------------------+       VB VB                             |
           | spine: L1 port,     pocket: MSHRs, home port                |
           | probe queue, router, match hub, MBIST controller            |
     74.52 +-------------------+--+--------------------------------------+
           | bank 0 (R0)       |ch| bank 1 (MY)                          |
      0.00 +-------------------+--+--------------------------------------+
           0             139.968  151.416                            291.6

    o   clk and rst_n at the notch's inner corner (145.8, 145.8)
    VB  the two victim-buffer macros, against the notch's south edge

.. list-table:: Regions
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - orientation
   * - bank 0
     - 0.432 to 139.968
     - 2.16 to 74.52
     - R0
   * - middle channel
     - 139.968 to 151.416
     - 0 to 74.52
     -
   * - bank 1
     - 151.416 to 290.952
     - 2.16 to 74.52
     - MY
   * - spine
     - 0 to 145.8
     - 74.52 to 129.6
     -
   * - bank 2
     - 0.432 to 139.968
     - 129.6 to 201.96
     - MX
   * - channel between banks 2 and 3
     - 0.432 to 139.968
     - 201.96 to 213.84
     -
   * - bank 3
     - 0.432 to 139.968
     - 213.84 to 286.2
     - MX
   * - port strip
     - 0 to 145.8
     - 286.2 to 291.33
     -
   * - strip beside the notch
     - 139.968 to 145.8
     - 129.6 to 286.2
     -
   * - pocket
     - 145.8 to 291.6
     - 74.52 to 145.8
     -

Banks and spine:

- Banks 0 and 1 sit on the south edge with the 11.448 um middle channel between them. The spine lies directly above them. It is 55.08 um tall in the west half, where bank 2 sits on it, and opens into the pocket in the east half, which reaches up to the notch. The notch pushes bank 3 above bank 2, farthest from the home agent.
- Plain channels between partitions are 12 um at most. Over a partition the top routes only on M7, which is vertical. East-west top traffic uses the spine and the channels. Bank 3 reaches the spine over bank 2 on M7.
- Each bank has its clock, reset, request, lookup, match, result, BIST and scan pins on its spine-facing edge and its `da_cmd_` pins on the edge that faces the middle channel (or, for banks 2 and 3, the strip beside the notch). Banks 2 and 3 are mirrored about X so that the pin edge faces south, and bank 1 is mirrored about Y so that its `da_cmd_` pins face the middle channel. One pin placement therefore serves all three orientations.
- Inside a bank the five SRAMs stand in a row along the edge opposite the pins (42 um tall), alternately in R0 and MY so that pairs of pin edges face a channel that holds their hold buffers.

Top-level blocks:

- The match hub sits at the spine's middle, nearest all four banks, with the router and the MBIST controller beside it. The L1 port sits at the spine's west end.
- The two victim-buffer macros (8.36 by 28 um) are taller than the spine. They stand in R0 just east of the middle channel, `u_data_hi` at x = 153.576 um and `u_data_lo` at x = 170.586 um, both from y = 114.48 to 142.48 um against the notch's south edge, with their pins facing the hub. Bank 1's buses pass beneath them on their way west. The 8.65 um gap between them holds the second macro's pin buffers.
- The home port and the MSHR file fill the rest of the pocket next to the east pins. The probe queue with the back-invalidation table sits in the spine's west half, between the L1 port and the hub, where the banks' results and the router reach it without crossing into the pocket.
- The west half and the pocket meet only in the 71 um between the spine's foot and the notch. The top's global placement therefore holds the MSHR file's registers in the pocket and the probe queue's in the west half while it first spreads the cells, then releases them and spreads again from there (`place_anchors` in the top's flow settings). In a trial placement this cut the nets that cross that window from 2,541 to 1,945.
- `da_rdata` enters at the foot of the middle channel and climbs to the victim buffer. The `da_cmd` re-registers and the `da_rdata` pin registers sit in the middle channel's foot, the lowest 18.9 um above the banks' south edge, which is the only part of the channel with rows. Above the foot the channel is for routing only: with rows there, the placer filled it with the spine's logic, whose wires could leave the channel only up it or sideways over a bank, where the top has no horizontal layer, and global routing overflowed along both flanks.

.. list-table:: Pin edges
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - west
     - `l1_`
     - M6 across the spine's west end
   * - south
     - `da_`
     - within the middle channel's width: outputs on M5, inputs on M7
   * - east, below the notch
     - `ha_`
     - M6 between bank 1 and the notch (y = 74.52 to 145.8)
   * - north
     - `ahb_`, `scan_`, `hclk`, `hresetn`
     - M5 along the port strip
   * - notch, inner corner
     - `clk`, `rst_n`
     - on the notch edges next to (145.8, 145.8)

The south edge carries 261 data-array pins, and only the 11 um foot of the middle channel is top-level area there. The 132 outputs take M5 and the 129 inputs M7, the two vertical layers above the cells' own, one pin a track, so that every pin lies within the channel's width. Pins over a bank would need an east-west hop over the bank, which has no horizontal layer for the top. Pins keep off the power straps of their own layer near their edge (the pin script runs again once the grid exists).

`clk` and `rst_n` come from the clock and power controller at the notch's inner corner. The top's reset synchronizer sits there, and the clock tree starts there with branches of similar length to the four banks' clock pins. `hclk` and `hresetn` enter on the north edge and serve only the AHB-Lite slave.

Layers and power:

- Partitions route and strap on M1 to M6. Their grid has M1 and M2 rails and M5 and M6 straps, with power pins on M6.
- The top routes signals on M1 to M7. Its grid has the same rails and straps over the top's rows, and a mesh on M7 to M9 over the whole L at a 21.6 um pitch. Its M7 straps stay sparse because M7 is the top's only signal layer over a bank. The M7 straps cross the partitions' M6 pins and connect to them. The victim-buffer macros carry their own M5 to M7 straps up to the M8 mesh.
- M8 and M9 carry the slice's supply. In analysis they are fed at bumps on a 43.2 um array, twice the M9 strap pitch, with VDD and VSS alternating and each bump on an M9 strap of its own net. A bump that would overlap the notch moves west or, on the notch's south edge, south, so that the pocket under the notch keeps its bumps.
- The top's M5 and M6 straps stop 1 um short of every bank (a halo in the grid), since a wire into a bank pin must not meet a strap's end (0.126 um was too little). No row lies in that gap along a bank's pin edge, because a row there would hang on its M1 and M2 rails alone: the first routed top read 48% of drop at the ends of such rows. Along a bank's other edges the one row next to the bank is left out.
- Static IR drop is limited to 3% a rail, split into 1.0% inside a partition and 2.0% at the top, because the drops of the two levels add. The analysis takes 2.0 mW for each `fakeram_256x64` and 1.5 mW for each `fakeregfile_64x64`.
- Macros stay in R0, MX, MY or R180, on the placement grid, and flush with a row edge where taps would otherwise be lost.

Tag pipeline and the race loop
------------------------------

A bank issues one lookup every two cycles at most. The issue register holds a lookup for two cycles and drives the SRAM address through the BIST multiplexer in both. The read (captured at E(n)) and the state write (captured at E(n+1)) use the same address. An idle bank issues in the first cycle in which it may. For a lookup loaded into the issue register at edge E(n-1):

.. list-table::
   :header-rows: 1

   * - cycle
     - bank
     - hub and top
   * - n-1
     - issue register drives the SRAM address and `lkp_`, set compared with the previous lookup's
     - lookup compared with the MSHRs and victim lines, free entries reserved, answer registered at E(n)
   * - n
     - SRAM read (252 ps derated), parity, 8-way compare, next state and pseudo-LRU. `mch_data` arrives and decides accept, merge or replay. State SRAM (and a tag SRAM on a fill) written at E(n+1)
     -
   * - n+1
     - result register drives `res_`, replay buffer push, bank command register drives `da_cmd_`
     -
   * - n+2
     - the next lookup's read (at E(n+2)) sees the write
     - MSHR file, victim buffer, back-invalidation table, response queues and `da_cmd` re-register loaded at E(n+2)

The loop from a lookup through the hub and back to the state write is two cycles. The state SRAM needs no bypass because the next read follows the write. The MSHR file and the victim buffer are written one edge later than the state SRAM, and three hub rules close that gap:

- Same set in one bank. A bank keeps the set (address bits [15:8]) of its previous lookup. A new lookup to the same set is replayed when the previous one was accepted and allocated, merged into or retired an MSHR, or moved a victim into the victim buffer. The set is compared rather than the line because a victim always shares its set with the miss that evicts it. A refused lookup triggers nothing, so two refused lookups can never keep replaying each other.
- Reservation. The hub reserves a free MSHR and a free victim line when it answers a lookup that may need them, and counts them busy until the bank's result confirms or releases them at E(n+2). When banks ask in the same cycle, the bank served least recently goes first, with one order for MSHRs and one for victim lines, and each grant is counted before the next. A lookup gets an eviction line only with an MSHR, and evictions leave one line without data that no eviction has reserved, for probes. Probe reservations do not count against evictions, since most probes release theirs two edges later. A lookup that waits for an entry holds a claim on it (below), so lookups that need no entry, such as hits and probes of clean or absent lines, cannot keep it from the waiting lookup with reservations that they never use. A bank is counted ahead of another only while its lookup or its claim's lookup could be granted the entry, so a bank that is never served cannot hold an entry from the banks behind it. Two banks can never take the last entry, and evictions can never take the line kept for probes, in one window.
- Retirement. An MSHR with a merge in flight does not retire until that merge is written. It takes no merge once its grant has left the top for the bank.

The protocol note adds the down-order rule, the lock bits (outstanding back-invalidations), the hold of a lookup that back-invalidated until it leaves the replay buffer, and the reserved bits (a way chosen by a miss). No other stall or bypass exists. The hub's answer drives the write enables and the replay push. Of the write data it drives only a fill's L1 mask and kind, into the state SRAM. A `GRANT` brings its MSHR's way in its own request, so the hub's answer never reaches a tag SRAM's write data.

Issue order. Acknowledgements issue first, then down-class lookups, then up-class lookups. A down-class replay goes before the down queue, which keeps the down channel's order. Up-class replays and new up-class requests take turns, and each class replays its oldest waiting lookup first. A replay can issue again two slots after its previous issue at the earliest, so while the oldest waiting up-class lookup waits it issues in at least every second up-class slot of its bank, and a younger up-class replay issues only in the slot after it, when no new request can issue. The oldest waiting down-class lookup likewise issues in at least every second slot that no acknowledgement takes. A lookup taken from the request queue returns its class credit on `req_credit` in the cycle in which it drives `lkp_`, and a replay returns none, which is how the hub tells the two apart. `rsp_stall` stops every issue except acknowledgements.

Claims. Each bank has one claim on MSHRs and one on victim lines. A claim holds the line address of one waiting lookup of the bank, and a victim-line claim also holds whether that lookup is a probe or an eviction. The hub updates a claim from the bank's result, using its own answer to the same lookup:

.. list-table::
   :header-rows: 1

   * - result of a lookup of the bank
     - claim
   * - a replay (not a request from the queue) asked for the entry, was refused it, and is `REPLAY` or `BACK_INV`, and the bank holds no claim
     - set to its line
   * - the same, while the claim's own lookup has not issued for 15 cycles
     - passes to its line
   * - the same for a probe, while the victim-line claim is an eviction's
     - passes to the probe
   * - the same for an eviction refused a victim line while it holds the bank's MSHR claim
     - passes to the eviction
   * - the claim's lookup was granted the entry (an MSHR counts only together with the victim line that the lookup also asked for)
     - ends
   * - the claim's lookup left the replay buffer
     - ends

A claim is live while its lookup has issued within the last 15 cycles. While a bank holds a live claim, its other lookups are refused the entry, and the claim counts as a request of its bank in every cycle, so a bank behind it in the order is served only while more entries are free than the requests and live claims ahead of it. A claim that is not live neither counts nor refuses, so a bank busy with down-class work holds no entry from the others. A probe of a bank whose live victim-line claim is an eviction's, and an eviction of a bank whose live victim-line claim is a probe's, are not counted as requests in the order, because that claim refuses them whatever their line. An eviction's victim-line claim counts only while its lookup would also be granted an MSHR, that is while more MSHRs are free than the MSHR requests and live MSHR claims ahead of its bank, and while the bank's live MSHR claim, if it has one, is of the same line. Evictions of a bank whose two live claims are of different lines are not counted at all. An eviction of a bank with an MSHR claim is counted for a victim line only through the bank's victim-line claim. The hub treats every refused replay as waiting, since it cannot tell a lookup that was replayed for want of the entry from one that was replayed for a lock or a hold.

The bound. While a lookup holds a live claim, no other lookup of its bank and no bank behind its own in the order takes a free entry from it. Each other bank ahead of its own can be served first at most once, since a served bank moves behind every bank that was not served, and a bank ahead delays it only while that bank asks in the same cycle, holds the entry unused for two edges, or holds a live claim. A bank is counted as asking only for a lookup or a live claim that can be granted the entry, or for a lookup that its live claim refuses while that claim counts too, so a bank counted ahead is served when the lookup or the claim's lookup issues while the entry is free, and then moves behind. Up-class lookups of other banks that wait for MSHRs therefore do not hold a victim line from a probe, since their evictions' claims do not count while no MSHR is left for them. A bank's oldest waiting up-class lookup issues in at least every second up-class slot (Issue order), so it stays live and keeps the claim until it is granted. It takes the claim at its first refusal as a replay, or, if a younger lookup of its bank holds the claim, at the latest once that lookup has been granted the entry or has not issued for 15 cycles, because only the younger replay that issues in the slot after it can issue while it waits, and a request from the queue takes no claim. A waiting probe does the same in every second slot of its bank once the older down-class lookups of its bank have left. In cycles: when no other lookup waits for the entry and the bank issues no down-class lookup or acknowledgement between the waiting lookup's issues, these are at most six cycles apart for an up-class lookup and four for a probe. The lookup is then refused a free MSHR or victim line at most three times, once for each other bank, and is granted it within 24 cycles of its freeing (16 for a probe), whatever the lookups that need no entry do.

Protocol
--------

The slice is the parent of the two L1s and a child of the home agent, with one ordered channel down and separate request and response channels up on each side, as in "Hemiola: A DSL and Verification Tools to Guide Design and Proof of Hierarchical Cache-Coherence Protocols" (section 2). An MSHR is the line's uplock. While it is outstanding no second upward request is sent for the line, and later L1 misses to it merge (up to four) or replay. Outstanding back-invalidations are the line's downlock, held by the lock bit of its way. Probes and grants share the down channel, and a probe that overtakes nothing is answered from the line's current state. Down-class work and L1 acknowledgements never wait behind up-class work in the L1 port, the router, the request queue or the replay buffer.

The line states, the state word, the lookup outcome tables, back-invalidation, miss handling and the victim buffer are given in "Moray-L2C protocol and tag pipeline". The messages and their fields are in "Moray-L2C interface". We do not repeat their tables here.

The following rules close cases that the protocol note leaves open. Each is listed with its failing case in the design review table (rows D1 to D4).

- A miss is replayed when no way of its set is both unreserved and unlocked, not only when all eight are reserved.
- `PUT_GRANT` takes a back-invalidation table entry with L1D as the one L1 to answer, and like `BACK_INV` it is replayed when `bi_ok` is low.
- A back-invalidation table entry holds the 40-bit line address next to bank, set, way and the L1s still to answer. The `ACK` lookup carries that address, and the bank finds the locked way by tag. The tag is still there because a locked way is not replaced.
- Up-class lookups may hold at most six of the eight replay-buffer entries, and down-class lookups may take all eight. A lookup is issued from the request queue only while its class has a free replay entry, and a replayed lookup keeps its entry until it is accepted.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - wrapper
   * - `fakeram_256x64`
     - 4 a bank, 16
     - tag and parity of ways {0,1}, {2,3}, {4,5}, {6,7}
     - `l2c_sram_sp256x64`
   * - `fakeram_256x64`
     - 1 a bank, 4
     - state word: state, inclusion, lock and reserved bits, pseudo-LRU, parity
     - `l2c_sram_sp256x64`
   * - `fakeregfile_64x64`
     - 2 at the top
     - victim-buffer data, bits [63:0] and [127:64] of each beat, word = 4 x line + beat
     - `l2c_sram_2p64x64`

Both macros come from the ASAP7 platform with typical-corner Liberty only. They carry a 10% derate on top of the 5% OCV, and timing figures that rest on them are estimates. They have no GDS and are black boxes in DRC and LVS. Their pins sit on one edge on M4 and need about 50 ps of hold at every corner. The shipped `fakeregfile_64x64` model has the wrong ports and is replaced by one of the project's.

A fill writes one tag SRAM. Because the macro has no write mask, the fill rewrites the other way of that word with the value it has just read. The victim buffer's one write port takes only `da_rdata`, and its read port feeds `ha_rsp`.

Clocks, resets and modes
------------------------

`clk` runs all coherence logic and the BIST. `hclk` runs only the AHB-Lite slave and is asynchronous to `clk`. Each reset passes a two-flop synchronizer in its own domain and is synchronous everywhere else, because the ASAP7 scan flops have no asynchronous reset. While a domain's internal reset is asserted its ports accept nothing. Each ready and credit output is gated by the internal reset after its pin register and falls at the edge where the reset takes effect.

A reset of `clk` alone is also a link reset for the home agent. It clears all queues, MSHRs, victim lines and credit counters, and after release each bank writes zero to its 256 state words before it issues a lookup. A reset of `hclk` alone clears the AHB slave and `BIST_CTRL` and does not disturb traffic or a BIST run. The section "Resets alone" of the interface note gives what each port does.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - `func`
     - `clk` 1.111 ns, `hclk` 2.222 ns
     - `scan_en` 0, BIST select 0
   * - `shift`
     - 10 ns on both clock ports
     - `scan_en` 1
   * - `mbist`
     - `clk` 1.111 ns, `hclk` 2.222 ns
     - `scan_en` 0, BIST select free

Setup uncertainty is 30 ps and hold uncertainty 10 ps in all modes. In `func` the BIST select is held at 0. The functional SRAM paths are timed alone there, and their 40 ps margin is measured in that mode. In `mbist` the select is left free, and the BIST paths and the select's path to the collars are timed at 0.9 GHz. At the top the select is the output of a register in `l2c_mbist_ctrl`, and the `func` case analysis names that register's output pin. At the partition it is the port `bist_en`.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - method
   * - BIST start
     - `hclk` to `clk`
     - a level that follows the `start` bit as software writes it, two-flop synchronizer. A run starts on its rising edge. The level changes only when the acknowledgement equals it, and a write of 1 after a 0 that finds the level unacknowledged is sent once it is, so every such write is followed by a rising edge in `clk`. The edge register loads the synchronized level while `rst_n` is asserted, so neither reset alone can make an edge.
   * - BIST start acknowledgement
     - `clk` to `hclk`
     - the edge register's level, two-flop synchronizer
   * - BIST done
     - `clk` to `hclk`
     - level, two-flop synchronizer. Writing `start` = 1 clears the `hclk` view, which counts again only after the acknowledgement has shown the write's edge and the synchronized flag has then been seen low and then high. The view judges the flag from one `hclk` cycle after the acknowledgement, and both crossings are bounded by one `hclk` period, so the flag that it judges is never older than the edge.
   * - BIST fail flags and first-fail addresses
     - `clk` to `hclk`
     - held stable while done is high and read only behind the synchronized done. The collars clear them when a run starts, not on reset.
   * - parity error flag
     - `clk` to `hclk`
     - sticky level, two-flop synchronizer
   * - `rst_n`, `hresetn`
     - pin to own domain
     - reset synchronizers

No other signal crosses, because the slice has no configuration register and `SLICE_INFO` is a constant.

Test
----

Scan is full and mux-based. All flops except the synchronizers' first stages are SDFH scan flops, whose QN output inverts the chain. Chains are built per clock domain, closed inside each partition, and at most 700 flops long. We plan 640 to leave room for ECO flops. Each partition has 8 chains and the top has 14 on `clk` and 1 on `hclk`, 47 in all, each with its own `scan_in` and `scan_out` pin. The counts were fixed after the first synthesis, which gave the top about 8,360 `clk` flops at `MSHR_COUNT` = 24. `scan_out` is tied low in the RTL and the chains are stitched after placement. Clock gates are ICG cells whose test enable is `scan_en`. Shift runs at 100 MHz on both clock ports.

`l2c_mbist_ctrl` runs March C- on all 22 macros in parallel at 0.9 GHz: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0), with all-zero and all-one backgrounds. It broadcasts operation, address and data over registered `bist_` ports to each bank's collar and to the collar of the victim-buffer macros. A collar compares the read data locally and keeps a fail flag and the first failing address for each macro. Results are read over AHB-Lite (`BIST_STATUS`, `BIST_FAIL`, `BIST_ADDR`). A run leaves every tag and state word zero. The victim-buffer macros take part at addresses 0 to 63 and then wait.

Sizes and margins
-----------------

Wire and register figures
~~~~~~~~~~~~~~~~~~~~~~~~~

We budget 0.6 ps a micrometre for all top-level routes at the slow corner. A `BUFx12f_ASAP7_75t_R` repeater about every 110 um on M4 or M5 costs about 47 ps in the buffer and 20 ps in the wire. This comes from the platform's layer RC (M4 20.3 ohm and 0.189 fF a micrometre, M5 19.3 ohm and 0.172 fF) and the SS Liberty at 0.63 V. M7 over the partitions is faster (about 0.45 ps a micrometre) and the budget ignores the difference. An `SDFHx1_ASAP7_75t_R` at SS has about 105 ps from clock to Q into a light load and about 35 ps of setup at 40 ps slews.

Partition area and S
~~~~~~~~~~~~~~~~~~~~

The partition holds its cells and five 16.72 by 42 um SRAMs (702.2 um2 each) at 54% starting utilization:

  area = (cell area + 5 x 702.2 um2) / 0.54

The floorplan stage applied this to the frozen RTL's synthesized cell area, and the partition's settings now fix the outline it gave, so a later change of the RTL moves only the starting utilization. The partition comes out at 139.536 by 72.36 um (2,584 sites by 268 rows, 10,097 um2), with a starting utilization of 53.6% against the specification's 54%. Its width is set by the row of five SRAMs, which needs 132 um with its three channels, so the core is made half as tall as it is wide.

The side of the square follows from the bottom row. Two banks, the 12 um channel limit and a 0.27 um core margin on each side need 291.61 um, and S is rounded down to the 1.08 um grid (four rows and twenty sites) so that the channel stays within its limit, which gives S = 291.6 um. Bank 0 starts at x = 0.432 um and bank 1 ends flush with the core at x = 290.952 um, so the bottom row is 2 x 139.536 um of bank and an 11.448 um middle channel. The west column then holds bank 0, the 55.08 um spine, bank 2, an 11.88 um channel and bank 3 from y = 2.16 to 286.2 um, and leaves a 5.13 um port strip below the core's top edge at 291.33 um. The port strip holds no cells, so the spine takes all the height that the column can spare. Bank 2 ends at x = 139.968 um, inside the notch's edge at S/2 = 145.8 um. The slice covers three quarters of S squared, 63,773 um2, of which the four banks take 40,387 um2. The remaining 23,400 um2 is top-level area in the spine, the pocket, the channels and the strips.

Lookups per cycle
~~~~~~~~~~~~~~~~~

A bank's single-port SRAMs take a lookup's read and its state write in two cycles, so one bank gives half a lookup a cycle and the four banks give two. The sustained rate is reached with one stream from the core side and one from the home agent, each alternating between two banks. The workload run measures it over a steady window of at least 1,000 cycles and prints `FIGURE lookups_per_cycle` (at least 2.0).

MSHR count and outstanding-miss limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`MSHR_COUNT` sets both the number of MSHRs and the slice's outstanding-miss limit. Each MSHR carries one upward read and merges up to four L1 misses. At most `MSHR_COUNT` reads are therefore outstanding on `ha_req`. 12 to 24 are accepted, and the count was set within that range to bring the total nearest the 106,000 cells of the requirements. The hub's compare budget below holds for 24 entries.

The first synthesis gave 11,341 cells for the partition and 51,840 for the top's own logic at 16 entries, three times the first estimate of 18,000 (runs/first_synthesis.rst and runs/first_synthesis_top.rst). Each entry costs about 730 cells, so 24 entries bring the total closest, at about 103,000. We corrected the planned sizes to the frozen RTL's counts (11,261 for the partition and 59,296 for the top at 24 entries) and added or removed no logic for them:

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - sign-off limit on cells
     - outline goal
   * - `l2c_tag_bank`
     - 11,300
     - 22,600
     - 10,100 um2 (139.536 by 72.36 um)
   * - `moray_l2c`, own logic
     - 59,300
     - 118,600
     - 85,100 um2 (the 291.6 um square around the L)

Each cell limit is twice the planned count, because synthesis settings alone move the count by half. Each outline goal is the outline derived under Partition area and S, rounded up to the next 100 um2.

Latency
~~~~~~~

Latency counts from the edge that accepts a transfer at the pins (E0). N cycles means that the output is valid at the pins in the cycle that ends with edge E(N), where the receiver takes it. The spare cycles are kept for wire stages that placement may call for.

.. list-table:: L1 request to its data-array command, 7 cycles against 9
   :header-rows: 1

   * - edge
     - register loaded
     - place
   * - E0
     - `l1_req` pin register
     - west pins
   * - E1
     - router output register
     - spine
   * - E2
     - bank request queue entry
     - partition
   * - E3
     - issue register
     - partition
   * - E4
     - SRAM read, with compare and decide before E5
     - partition
   * - E5
     - bank command register
     - partition
   * - E6
     - `da_cmd` re-register
     - middle channel foot
   * - E7
     - the data arrays take the command
     -

.. list-table:: Probe to its response message, 8 cycles against 10
   :header-rows: 1

   * - edge
     - register loaded
     - place
   * - E0
     - `ha_dn` pin register
     - east pins
   * - E1
     - probe queue entry
     - spine, west half
   * - E2
     - router output register
     - spine
   * - E3
     - bank request queue entry (down class)
     - partition
   * - E4
     - issue register
     - partition
   * - E5
     - SRAM read, with compare and decide before E6
     - partition
   * - E6
     - bank result register
     - partition
   * - E7
     - `ha_rsp` pin register with the `PROBE_ACK` header
     - east pins
   * - E8
     - the home agent takes the header
     -

These paths assume a probe that matches no MSHR and needs no back-invalidation, an idle bank and free credits. For a line in M the header carries result 2 (data follows), and the bank issues `READ_TO_SLICE` into a victim line reserved for the probe. With the arrays at their minimum latency (`DA_READ_LATENCY` = 4) beat 0 reaches the `da_rdata` pin register at about E12, is written to the victim buffer at E13, read at E14 and taken by the home agent at about E16, and beat 3 about three cycles later. This data latency is an estimate that depends on the arrays, and the latency run reports it on its own.

MBIST cycles
~~~~~~~~~~~~

March C- makes 10 operations a word, and the 256-word macros set the length: 10 x 256 = 2,560 cycles. The start synchronizer and edge, the `bist_` port registers, the collar's compare stage and the done flag add about 20 cycles. A run takes about 2,580 cycles against the limit of 6,000. The MBIST run prints `FIGURE mbist_cycles`.

Timing budgets
~~~~~~~~~~~~~~

All budgets are at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and the macros' 10% derate, out of 1,111 ps. The figures inside the cycle are estimates until the first placement.

.. list-table::
   :header-rows: 1

   * - path
     - content
     - budget
   * - SRAM read to the decide stage and back into the state SRAM
     - 252 ps access (the Liberty's 218 ps with the 10% and 5% derates), parity and 8-way compare (about 120 ps), hit select and next state (about 180 ps), BIST multiplexer and route (about 70 ps), 58 ps setup (50 ps with the same derates)
     - at least 40 ps slack, about 400 ps estimated
   * - issue register to SRAM address and control
     - BIST multiplexer and hold buffers only
     - at least 40 ps slack
   * - hub leg
     - issue register to `lkp_` (about 185 ps), up to 270 um of wire (162 ps), 40-bit compare against up to 24 MSHRs and 16 victim lines with the OR and entry select (about 300 ps), reservation select (about 40 ps), 35 ps setup
     - one cycle, about 360 ps estimated slack
   * - decision leg
     - hub register (105 ps), wire back (162 ps), decide with its route (about 200 ps), write enable through the BIST multiplexer (60 ps), 58 ps setup. A fill's L1 mask and kind take a shorter route into the state SRAM's write data
     - one cycle, at least 40 ps slack, about 490 ps estimated
   * - bank to `da_cmd` re-register
     - bank command register, up to 290 um of wire, `WRITE_L1WB` priority multiplexer
     - one cycle
   * - home-agent ports
     - 610 ps outside, 471 ps inside
     - port flops within 60 um of the east pins
   * - L1 ports
     - 445 ps outside, 636 ps inside
     - port flops near the west pins
   * - data-array ports
     - 500 ps outside, 581 ps inside
     - re-registers and `da_rdata` pin registers in the middle channel's foot
   * - AHB-Lite ports
     - 1.1 ns outside of 2.222 ns
     -

Port budgets count from the mean clock arrival at the registers, so the common clock latency is not part of them, but a port register's own skew from the mean is.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port other than `clk` and the scan ports has a register at the top end, and every output also starts at a partition register. The scan ports run straight to the slice's north pins. The budgets follow from the floorplan distance between the bank pin and that register and from what sits at the other end:

- An input driven straight from a top register gets 105 ps of clock to Q plus the wire.
- An output captured at the top gets the wire, the top logic in front of the register and 35 ps of setup.
- The wire costs 0.6 ps a micrometre. Bank pins lie within 270 um of the hub, the router, the stall register, the BIST controller and the reset synchronizer. The worst case is bank 3's westmost pin, 106 um above the spine and 157 um from its middle. Result pins lie within 360 um of the home port's pin registers (bank 3 again), `da_cmd_` pins within 290 um of the re-registers (bank 3, down the strip beside the notch and the middle channel), and scan pins within 390 um of the north pins (bank 0).

The SDC gives each budget relative to the mean clock arrival at the partition's registers, as the sign-off timing counts it. Minimum delays are zero, as at the top, and hold is met inside the partition against a launch at the pin. The top places the first repeater of each partition net within 20 um of the pin. The SDC therefore models each input with a `BUFx4_ASAP7_75t_R` driver and each output with a 5 fF load. The clock period is 1,111 ps in `func` and `mbist` and 10,000 ps in `shift`.

.. list-table:: Maximum delays outside the partition (ps)
   :header-rows: 1

   * - group
     - ports
     - dir
     - other end
     - derivation
     - func
     - mbist
     - shift
   * - `clk`
     - `clk`
     - in
     - clock tree from the notch corner
     - the only clock in all modes
     - period 1,111
     - period 1,111
     - period 10,000
   * - `rst_n`
     - `rst_n`
     - in
     - top reset synchronizer
     - 105 + 162 + 80 for the top's fanout buffers
     - 350
     - 350
     - 350
   * - `req_`
     - `req_valid`, `req_data`
     - in
     - router output register
     - 105 + 162
     - 270
     - 270
     - 270
   * - `req_`
     - `req_credit`
     - out
     - router credit counters
     - 162 + 100 counter update + 35
     - 300
     - 300
     - 300
   * - `lkp_`
     - `lkp_valid`, `lkp_line`, `lkp_need`
     - out
     - hub compare and answer register
     - 162 + 450 hub logic + 35
     - 650
     - 650
     - 650
   * - `mch_`
     - `mch_data`
     - in
     - hub answer register
     - 105 + 162
     - 270
     - 270
     - 270
   * - `res_`
     - `res_valid`, `res_data`
     - out
     - MSHR file, victim buffer, home port, L1 port, back-invalidation table
     - 216 + 200 entry update or header build + 35
     - 460
     - 460
     - 460
   * - `rsp_stall`
     - `rsp_stall`
     - in
     - stall register beside the hub
     - 105 + 162
     - 270
     - 270
     - 270
   * - `da_cmd_`
     - `da_cmd_valid`, `da_cmd_data`
     - out
     - `da_cmd` re-register
     - 174 + 60 priority multiplexer + 35
     - 270
     - 270
     - 270
   * - `bist_`
     - `bist_en`
     - in
     - BIST controller register
     - 105 + 162
     - case analysis 0
     - 270
     - 270
   * - `bist_`
     - `bist_op`, `bist_addr`, `bist_clear`
     - in
     - BIST controller registers
     - 105 + 162
     - 270
     - 270
     - 270
   * - `bist_`
     - `bist_fail`, `bist_fail_addr`
     - out
     - BIST status registers
     - 162 + 60 fail summary + 35
     - 260
     - 260
     - 260
   * - `scan_`
     - `scan_en`
     - in
     - north pin
     - constant in all modes
     - case analysis 0
     - case analysis 0
     - case analysis 1
   * - `scan_`
     - `scan_in`
     - in
     - north pin (tester)
     - 40% of the period in func and mbist, as at the top's pins, and 4,000 + 234 in shift
     - 444
     - 444
     - 4,250
   * - `scan_`
     - `scan_out`
     - out
     - north pin (tester)
     - as `scan_in`
     - 444
     - 444
     - 4,250

What is left inside the partition is the period less the 30 ps uncertainty and the outside delay. The tightest group is `lkp_`, which leaves 431 ps from the issue register to the pin against about 185 ps needed. `mch_` leaves 811 ps for the decision leg inside the bank, which must also keep the 40 ps SRAM margin. In `shift` the functional groups keep their `func` delays, which the 10 ns clock meets easily.

Model checking
--------------

Two Murphi models check the protocol before its RTL, at the smallest size at which requests collide. One models the messages between the two L1s, the slice and the home agent, with the shared `l1_req` link and the `l1_wb` response channel. The other models one bank's pipeline with the hub, cycle by cycle, with the outcome tables of the protocol note and only the stalls and bypasses stated here. `make model` runs both with rumur, outside CI. Model/README.rst gives their sizes and what each leaves out.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - result
   * - messages
     - one set of one way, 2 lines, 1 MSHR, one request outstanding per L1
     - 5,354,891
     - 212 s
     - no error, liveness holds
   * - pipeline
     - one bank with the hub, 16 start states
     - 8,072,960
     - 176 s
     - no error, liveness holds

Each fix of the design review was switched off in turn (`make model-fix-off`). R1 to R6 and the second review's five cases each gave a counterexample, which the bench runs `test=races` and `test=limits` now repeat. Three fixes gave none when removed: the retirement rule in the pipeline model (the no-merge-after-grant rule already covers it), no merge after the grant in the messages model (a fill there answers and frees its MSHR in one step), and the fixed write timing in the messages model (one way and one table entry never let a second `l1_wb` line arrive early); the pipeline model checks that timing instead.

What the models found and what had to be decided:

- `WRITE_L1WB` and the bank's own command can want the same `da_cmd` slot. The notes now say that the top's write wins and the bank's command waits one cycle in a hold register. The pipeline model closes the same gap differently, by replaying a lookup that could need the slot, so on this point it is stricter than the RTL.
- `PUT_GRANT` takes a back-invalidation table entry and is replayed when none is free (review row D2).
- A `PROBE_ACK` header waits for its `ha_rsp` credit, and the probe line sends its data only after the header.
- The home agent serves one transaction a line and grants a writeback only after an earlier probe of the line completes.
- A victim line emptied by `PROBE_INV` still blocks up-class lookups to its line until it leaves.

BIST, resets, timing and the floorplan (R8, R9, R11 to R17), latency (R10) and the link reset (R12) are not modelled.

Verification plan
-----------------

A Python reference model applies whole transactions one at a time and checks ownership, data and inclusion after each. The self-checking top-level bench is written from this specification and the interface note, not from the RTL. It drives the slice through its pins with models of the two L1s, the home agent and the data arrays, and compares every message and command with the reference model. A run is chosen with the plusarg `+test=NAME`.

.. list-table::
   :header-rows: 1

   * - run
     - traffic and checks
     - figures and review rows
   * - `test=workload`
     - a stream of L1 read hits alternating between banks 0 and 1 and a stream of probes alternating between banks 2 and 3, steady window of at least 1,000 cycles, activity saved for power
     - `FIGURE lookups_per_cycle`
   * - `test=latency`
     - read hits one at a time, and probes to absent, clean and dirty lines, each in an idle slice. The only run that prints the latency figures. It also reports the dirty-probe data latency
     - `FIGURE request_latency_cycles`, `FIGURE probe_latency_cycles`, R10, R15
   * - `test=mbist`
     - two runs back to back with stuck bits in a bank SRAM and a victim-buffer macro during the second only, a status read right behind each start, lines filled before a run miss after it
     - `FIGURE mbist_cycles`, R9
   * - `test=ahb`
     - all registers, read-only writes ignored, unused addresses read zero
     -
   * - `test=reset_clk`
     - `clk` reset alone in mid-traffic with probes in flight, valid held high on `l1_req`, `l1_wb` and `ha_dn` as it asserts, an access in the first cycle after release, then after a completed BIST run with start left at 1, a parity error cleared by the next reset, and array beats owed across short resets (arrays answering in 30 to 60 cycles, two dirty lines probed after the state clear, data checked)
     - R8, R11, R12
   * - `test=reset_hclk`
     - `hclk` reset alone in mid-traffic with an AHB read held across it and taken in the first cycle after, then after a completed BIST run with start left at 1, and in the middle of a run with resets of 6, 17 and 30 `hclk` cycles (`done` reads 0 until a run started after the reset ends), and in the middle of a run with `start` written again at every `hclk` cycle from 26 cycles before that run's done would have been read, with `BIST_STATUS` read at every `hclk` edge (`done` reads 0 until the run that the write started ends, and a write during the old run starts a run as soon as it ends)
     - R8, R11
   * - `test=serial`
     - case files of the reference model (basic, evictions, probes, random) applied one transaction at a time
     -
   * - `test=races`
     - miss with a dirty victim followed at once by a probe and an L1 miss to the victim, four misses to one line in consecutive slots, an upgrade refused by a lock then a read, a grant refused then a probe behind it, a second L1 missing while the grant is in the bank, an L1 writeback then a read hit, a read during a back-invalidation of L1D's modified copy, two and three misses in one set, an L1 writeback behind queued lookups and a replay, a waiting probe in every replay-buffer slot of every bank with up to six same-set misses replaying around it (probes to one set answered in arrival order), and six misses to one line with the grant held (one read, two `READ_TO_L1` beyond the MSHR's four merges), and requests that back-invalidate an L1 which asks again 0 to 5 cycles after each answer (an L1D upgrade against L1I, an L1I read against L1D, and a ninth-line miss against eight L1I lines), each served within 500 cycles, and fifteen dirty evictions from all four banks waiting for `WB_GRANT` in every victim line from the top down, about half of them probed one at a time (data once, a second probe answered absent, `WB_CANCEL` for each probed line and `WB_DATA` for the others)
     - R1, R2, R3, R5, R7, S2, S3, S5
   * - `test=limits`
     - every MSHR busy but one with misses from two banks in consecutive cycles, an MSHR retiring during a merge, MSHRs and up-class queues full while 16 probes need back-invalidation, dirty probes with `ha_rsp` credits withheld, an eviction on `da_rdata` in the same cycles as a dirty `l1_wb` line, sixteen dirty evictions waiting for `WB_GRANT` behind nine probes, probes to two of fifteen victims waiting for their grant (only those two writebacks cancelled), probes to dirty lines in every bank while L1D misses keep every MSHR busy and the home agent holds every grant, each answered within 200 cycles, and a miss with a dirty victim behind a stream of about one probe a cycle while twelve or more evictions wait for `WB_GRANT`, sent on `ha_req` within 300 cycles, a miss that waits for an MSHR in a bank where L1I asks again for sixteen hit lines as soon as each is granted, sent on `ha_req` within 200 cycles of the grant that frees one, and a probe of a dirty line behind probes of absent lines in another bank, one every two cycles, while fifteen evictions wait for `WB_GRANT`, answered within 200 cycles, each in eight rounds over the banks, and four probes of dirty lines one after another while all sixteen victim lines are free and misses with dirty victims in two other banks wait behind busy MSHRs, each answered within 200 cycles, in four rounds
     - R4, R6, S1, S4
   * - `test=stress`
     - random traffic over a pool of sets in all banks with random stalls, writeback gaps and array latency, then a hot pool of one set a bank
     -

Besides the bench, a scan shift simulation passes a pattern through every chain (at sign-off, of both levels' routed netlists, whose port and hold buffers the walk along each chain looks through), and a four-state Icarus simulation checks that no control output is unknown after reset.

In the top's sign-off run of the bench, mutants and coverage groups on the RTL of 61f8fa1 with the bench of a69dc60, three of the top's sampled mutants survive the bench (27 of 30 caught). We list them because no test at the pins bounds what they change:

- The MSHR file's own limit of four merges never acts, because the match hub answers "merge" only below four and the same-set rule replays the one lookup that could see a stale count.
- A stuck bit on the hold path of a bank's `da_cmd` id register changes `da_cmd_data` only in cycles where its valid is low. The interface note does not define the data of an idle command slot, and the RTL neither zeroes nor holds it.
- The request queue's push guard never acts, because the router's per-class credits equal the queue sizes and share their reset.

Two control mutants survive at the top (18 of 20 caught, one more proved equivalent). One loads bank 0's victim-line claim register with the line and kind in the bank's result register in every cycle, so the claim follows the bank's latest result rather than the lookup that took it. No run tells the two apart, and the bound of the Reservation rule has not been checked against it. The other holds bank 1's `iss_follows_q` at 0 on the path that keeps it when nothing issues, and has not been analysed. The victim buffer's compare that picks the line whose dirty flag a probe clears survived the bench of 61f8fa1, and the probes of `test=races` that fill every victim line now catch it.

At the partition one sampled mutant survives (29 of 30): the reset value of one replay entry's hold flag stuck at 0. The flag counts only while its entry is valid, and a new entry clears it, so no run can see its reset value. Two control mutants survive (18 of 20), a BIST operation bit on a collar's write register and the `WB_GRANT` term of the down-class flag, and have not been analysed.

RTL freeze
----------

The RTL is frozen at commit c4a9eca (`rtl/` and the project's macro models in `models/`). At that commit the bench passes every run with line and branch coverage of 100% at both levels, which `make ci` measures on every change, the sign-off `rtl` check proves every register of both levels against synthesis, and the partition is signed off on its layout. From here on an RTL change needs a reason from a report, a review or a failing test, and its commit message names it.
