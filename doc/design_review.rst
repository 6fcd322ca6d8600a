Moray-L2C design review
=======================

The plan of the slice was reviewed before design work, from the statement of work and the plan alone. Each finding below is a concrete case worked through the plan until it failed. Rows R1 to R17 come from that review, and rows S1 to S5 from a second review of the revised protocol, whose fixes brought in the lock and reserved bits and the `WRITE_L1WB` path for L1 lines. Rows D1 to D5 were found by working cases through the interface note, the protocol note and the floorplan while the specification was written. Rows F1 to F8 were found after RTL freeze, from the slice's pins and from flat timing of the assembled slice; each RTL change among their fixes names, in its commit, the bench run that failed before it.

Every fix below is part of the design as the specification and the two notes describe it. A row whose last column says none yet has no covering test and stays open until one is written. Bench runs are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - R1
     - A miss in bank 0 evicts dirty line V of its set, and the next lookup in that bank is a probe to V. The probe reaches the hub before V is in the victim-buffer CAM, and the previous-lookup check compared the miss's line, not V. The probe is answered from the arrays alone, and an L1 miss to V in the same slot sends a second upward request.
     - high
     - The bank compares the set of each lookup with the set of its previous lookup, because a victim always shares the set of the miss that evicts it.
     - `test=races`, pipeline model
   * - R2
     - Four misses to one line, or an upgrade refused by a lock followed by a read, each replay because they match the lookup before them, and they alternate forever in an otherwise idle bank.
     - high
     - Only an accepted lookup that allocated, merged into or retired an MSHR, or moved a victim, triggers the same-set replay.
     - `test=races`, pipeline model (deadlock and livelock)
   * - R3
     - Once refused lookups trigger nothing, a probe behind a refused grant on the ordered down channel issues first and is answered from the state before the grant.
     - high
     - A down-class lookup is replayed while an older down-class lookup to the same set is refused or waiting for replay.
     - `test=races`, message and pipeline models
   * - R4
     - The hub saw the MSHR file two edges late. Two banks missing in one window both take the last free MSHR (17 misses in 16 entries), and a merge into an entry that retires in that window never gets its grant.
     - high
     - The hub reserves entries when it answers and holds them until the bank's result is written. An entry with a merge in flight does not retire.
     - `test=limits`, pipeline model
   * - R5
     - A merge accepted after the grant had left the top for the bank misses the fill's inclusion bits. The second L1 gets the line without its bit, and a later probe leaves it a stale copy.
     - high
     - An MSHR takes no merge once its grant has left the top.
     - `test=races`, reference model checks inclusion after each transaction
   * - R6
     - Back-invalidation acknowledgements shared `l1_req` with misses. With the MSHRs full and a bank's up-class credits gone, `l1_req_ready` falls, probes wait for acknowledgements that cannot arrive, the 17th probe blocks the down channel and the grants never come.
     - high
     - `l1_wb` is the L1s' response channel and carries the acknowledgements. The slice always takes it outside reset.
     - `test=limits`, message model
   * - R7
     - An L1 writeback of a line that stays in the L2 reached only the victim buffer, so a later hit read stale data from the arrays.
     - high
     - The arrays capture `l1_wb` beats and the top writes them with `WRITE_L1WB` at a fixed delay after the last beat (see S5).
     - `test=races`, data checked through the bench's data-array model
   * - R8
     - BIST start crossed as a toggle. A reset of `hclk` alone or of `clk` alone made an edge, and March C- overwrote every tag and state word in mid-traffic.
     - high
     - Start is a level with edge detection in `clk`. The edge register loads the synchronized level while `rst_n` is asserted.
     - `test=reset_clk`, `test=reset_hclk` (after a completed run with start left at 1, contents checked after)
   * - R9
     - A status read right behind a second start returned the first run's done and pass or fail.
     - medium
     - Writing start clears the `hclk` view of done, which counts only after the flag has been seen low and then high. Collars clear their results at start.
     - `test=mbist` (fault in the second run only)
   * - R10
     - A dirty probe's data cannot be on `ha_rsp` within 10 cycles, because it comes from the arrays through `da_cmd` and `da_rdata`.
     - medium
     - A probe counts as answered when its `PROBE_ACK` header leaves at cycle 8 with the data-follows mark. The beats follow through a reserved victim line, and their latency is reported on its own.
     - `test=latency`
   * - R11
     - Ready stayed high for one edge after the synchronized reset took effect, so the L1 retired a request that the slice then cleared. `l1_wb_ready` and `ha_dn_credit` did the same.
     - medium
     - Each ready and credit output is gated by the internal reset after its pin register.
     - `test=reset_clk`, `test=reset_hclk` (valid held across the assertion, no transfer counted in reset)
   * - R12
     - The home agent could spend `ha_dn` credits during a reset of `clk` alone and deliver a probe to a port that must take nothing.
     - medium
     - A reset of `clk` alone is a link reset. `ha_dn` messages during it are dropped, the home agent's credit counter restarts with it, and the slice returns its credits afterwards.
     - `test=reset_clk` (probes in flight)
   * - R13
     - With the BIST select held by case analysis in `mbist`, its own path to the collars was never timed at speed.
     - medium
     - The select is held at 0 in `func` only and left free in `mbist`.
     - sign-off timing in `mbist` at both levels
   * - R14
     - The victim-buffer macros (8.36 by 28 um) do not fit in the 24 um spine.
     - medium
     - They stand in the pocket east of the middle channel, against the notch's south edge.
     - floorplan check script (macros inside the top area, no overlap, orientation)
   * - R15
     - `da_cmd` was said to be registered at the pins, yet banks 2 and 3 drove it from 250 um away with no register.
     - low
     - The top re-registers each bank's command near the south pins. The request latency becomes 7 cycles of 9.
     - `test=latency`, `da_` port budgets in sign-off timing
   * - R16
     - The SRAM path budget used 240 ps access and 55 ps setup, leaving the 5% OCV off the derated figures.
     - low
     - The budget uses 252 ps and 58 ps.
     - SRAM path margin script (at least 40 ps in `func` at SS)
   * - R17
     - Setting `MSHR_COUNT` to reach a cell count looked like logic added to reach a size.
     - medium
     - No change. `MSHR_COUNT` is the named sizing parameter with 12 to 24 accepted, and each entry serves the outstanding-miss limit. The count is fixed before the floorplan, and the hub budget holds for 24.
     - first-synthesis cell counts recorded in runs/ with the chosen count
   * - S1
     - A probe hits a line in M while `ha_rsp` has no credit. The four beats arrive on `da_rdata`, which has no ready, and nothing can hold them. The victim buffer's one write port was also wanted by `l1_wb` data in the same cycles.
     - high
     - Every `READ_TO_SLICE` targets a victim line reserved before the read, so the beats always have a place. `l1_wb` data never enters the victim buffer (it goes to the arrays by `WRITE_L1WB`), so the write port takes only `da_rdata`.
     - `test=limits` (dirty probes with `ha_rsp` credits withheld, an eviction during a dirty `l1_wb` line)
   * - S2
     - No lookup was checked against outstanding back-invalidations. While an `INV` to L1D for line X is out, an L1I read of X finds the unchanged state and issues a second back-invalidation for the same line, or is granted from the state before the acknowledgement.
     - high
     - Lock bits in the state word's spare bits are set by `BACK_INV`. A lookup that hits a locked way is replayed, and the final `ACK` lookup clears the lock.
     - `test=races` (read during a back-invalidation of L1D's modified copy)
   * - S3
     - A miss picks way w and sets it to I. A later miss to another line of the set, before the first fill, takes the first invalid way, which is w again, and the second fill overwrites the first line while its MSHR still points at w.
     - high
     - Reserved bits in the state word are set at the miss, and the way is kept in the MSHR. Replacement skips reserved ways, and a miss is replayed when all eight are reserved.
     - `test=races` (two and three misses in one set, full and empty)
   * - S4
     - With all victim lines held by evictions waiting for `WB_GRANT`, a probe to a line in M has no line for its data and is replayed. `WB_GRANT` messages for lines of its set wait behind it by the down-order rule, and the slice deadlocks.
     - high
     - Evictions may reserve a line only while two are free, so one line is always left for probes. A probe line drains on `ha_rsp` without any grant.
     - `test=limits` (sixteen dirty evictions waiting for `WB_GRANT` behind nine probes), which passes but has not been seen to fail on a copy of the RTL without the fix; the pipeline model gives the deadlock with the fix off (with one victim line)
   * - S5
     - The write of an L1 line into the arrays was left to the bank's `ACK` lookup, whose issue depends on queue occupancy and replays. A busy bank issued it after the arrays had dropped the captured beats, and the dirty data was lost.
     - high
     - The top issues `WRITE_L1WB` itself, `DA_WB_DELAY` cycles after the last beat, with the way from the back-invalidation table. It takes priority at the `da_cmd` re-register, and a one-entry hold keeps the displaced bank command for the next cycle.
     - `test=races` (L1 writeback behind queued lookups and a replay)
   * - D1
     - In one set, ways 0 to 3 are locked by back-invalidations for four probes and ways 4 to 7 are reserved by four misses. A fifth miss to the set is not caught by "all eight ways reserved", and the victim rule excludes locked ways. No row of the protocol note's table applies. A design that still picks a way breaks either the lock or the reservation.
     - high
     - A miss is replayed when no way is both unreserved and unlocked.
     - `test=races` (a set with four ways locked by upgrades and four reserved by misses, then a fifth miss)
   * - D2
     - L1D writes back 24 owned lines in a row. Each `PUT_GRANT` takes a back-invalidation table entry, because its `WB_DATA` answer is matched there and its `WRITE_L1WB` takes the way from it, but only `BACK_INV` checks `bi_ok`. The banks grant faster than L1D answers with four beats each, so more than 16 grants are out, one answer finds no entry and its lock never clears.
     - high
     - `PUT_GRANT` is replayed when `bi_ok` is low, like `BACK_INV`.
     - `test=limits` (L1D writes back owned lines in a row)
   * - D3
     - L1D's `GET_M` to X finds the L1I bit set. X is locked and `INV` goes to L1I. L1I answers `ACK` on `l1_wb`, which carries no address. The protocol note gives the table entry as bank, set, way and L1s, but the `ACK` lookup must carry X's line address, whose tag bits the entry lacks.
     - low
     - Each entry also holds the 40-bit line address. The bank finds the locked way by tag, and a locked way is never replaced.
     - `test=races`, where every back-invalidation ends with an `ACK` lookup that must find its way
   * - D4
     - Every MSHR holds a miss to a bank-0 line, and eight more bank-0 misses, refused for want of an MSHR, fill the bank's replay buffer. The grants arrive, but a lookup issues only when a replay entry can take it, and the refused misses keep all eight. No grant issues and no MSHR frees. Issuing the grant anyway overflows the buffer if it must be replayed.
     - high
     - Up-class lookups may hold at most six of the eight replay entries, and a lookup issues only while its class has a free entry.
     - `test=limits` (bank-0 misses fill the replay buffer while every MSHR is busy)
   * - D5
     - The south edge has 261 data-array pins, but only the 12 um foot of the middle channel is top-level area below M7, about 218 pin sites at two tracks apart on M5 and M7. The plan also put the `da_cmd` re-registers below banks 0 and 1, which sit on the south edge.
     - medium
     - The `da_` pins sit within the middle channel's width, one a track: the 132 outputs on M5 and the 129 inputs on M7, off the straps of their layer. The re-registers and the `da_rdata` pin registers stand in the channel's foot, the only part of it with rows, inside the 581 ps that the port budget leaves. The first fix, pins on M7 continuing over banks 0 and 1, left wires that had to turn east-west over a bank, and global routing overflowed on the channel's flanks (runs/top_route.rst).
     - floorplan check script (pin sides, layers), `da_` port budgets in sign-off timing
   * - F1
     - Twelve M lines with no L1 copy are probed while the L1s keep every MSHR busy with misses that the home agent does not grant. The hub gave its two victim-line reservations of a cycle in a rotating order that advanced every cycle, with a period of four, while a bank issues every two cycles, so a replayed probe met the same phase each time, found both reservations taken by `GET` lookups of other banks, and was not answered until grants freed MSHRs. A home agent that grants only after its probe is answered hangs with the slice.
     - high
     - The hub keeps a least-recently-served order of the four banks for MSHRs and one for victim lines. A bank refused an MSHR or a victim line while one is free is served after at most three refusals, whatever the issue slots' phase (specification, Tag pipeline and the race loop, Reservation).
     - `test=limits` (probes of dirty lines behind a stream of misses while every MSHR is busy), also `test=probe_starve` alone
   * - F2
     - `rst_n` falls a few cycles after a `READ_TO_SLICE` and the arrays return its four beats after the release. The victim buffer counted them against its cleared pointers, so later lines were written to other lines' slots or never completed, and a probe's `PROBE_DATA` never followed its header.
     - high
     - The victim buffer takes `da_rdata` beats only while a `READ_TO_SLICE` sent since the reset is owed. This relies on the arrays returning every line within 256 cycles, and the L1s are reset with `rst_n` (interface note, Resets alone; integration notes, Data arrays).
     - `test=reset_clk` (beats owed across a short reset), also `test=reset_clk_beats` alone
   * - F3
     - An L1 that asks for a line again as soon as it has answered its `INV` sets its inclusion bit again before the lookup that caused the back-invalidation leaves the replay buffer, so that lookup back-invalidates again and is never served. A miss starves the same way on the victims of its set.
     - high
     - A lookup that back-invalidates holds its way, or for a miss its set, until it leaves the replay buffer; newer up-class lookups to it are replayed meanwhile, and a miss that back-invalidated waits while any way of its set is locked (protocol note, Back-invalidation).
     - `test=races` (an L1 that asks again at once, for a hit and for a miss), also `test=backinv_livelock` alone
   * - F4
     - `hresetn` is held low during an MBIST run and released. The `hclk` view of done came out of reset in the state of a start write, so it reported the run that was going, with its fail flag and address.
     - medium
     - The view has a reset state that only a start write leaves, and a start during a run is queued until the run ends (interface note, Resets alone).
     - `test=reset_hclk` (reset of `hclk` alone during a run), also `test=reset_hclk_bist` alone
   * - F5
     - The top delivered a fill's way to bank 3's tag-SRAM write data later than the partition's input budget, so the 40 ps bar on functional SRAM paths held only at the partition's pins; the macros' derate replaced the 5% OCV instead of adding to it, and the victim-buffer macros were not measured.
     - medium
     - A grant carries its MSHR's way in its own request, so the hub's answer no longer reaches a tag SRAM's write data; the macros' derates are stacked on the OCV; the top's repair sessions see the victim-buffer macros' and the banks' input checks derated. Flat timing checks the bar on all 22 macros (specification, Timing budgets, decision leg).
     - `make flat-timing` (func at SS, SRAM path section, in `make signoff`) and `make flat-timing-bad`
   * - F6
     - With probes given victim lines before evictions (the first fix of F1), every probe lookup of a cycle counted against an eviction, and each probe held its reserved line for two edges although most release it unused. A steady stream of probes to absent lines held a miss with a dirty victim off for as long as it came.
     - high
     - Probes and evictions share one least-recently-served order. An eviction is counted and granted only where it can be served: an MSHR, a free line, and two lines without data that no eviction has reserved, so one such line stays for probes, while probe reservations do not count against it (specification, Tag pipeline and the race loop, Reservation).
     - `test=limits` (an eviction behind a stream of probes), also `test=evict_starve` alone
   * - F7
     - Every `GET` asked the hub for an MSHR and every probe for a victim line, hits and probes of absent lines as well, and each held its reservation for two edges. A miss behind hits in its own bank waited for the last free MSHR for as long as the L1 kept asking, and a probe of a dirty line waited for the last free victim line behind a stream of probes of another bank, because the lookups that never used the entry took it in every cycle in which the waiting one asked.
     - high
     - A replayed lookup refused an entry takes its bank's claim on it. While the claim stands, the bank's other lookups are refused that entry, and while its lookup issues the claim counts as a request of its bank in the order, so a waiting lookup gets a freed entry within the bound of the Reservation rule. A bank's probes or evictions are not counted ahead of other banks while its claim is of the other kind (specification, Reservation rule and Claims; protocol note, Back-invalidation and Victim buffer).
     - `test=limits` (a miss behind hits in its own bank, a probe of a dirty line behind probes of another bank, eight rounds each), also `test=miss_behind_hits` and `test=probe_behind_probes` alone
   * - F8
     - A `start` written one to three `clk` cycles before the running BIST pass ended let the `hclk` view take that run's short `done` for the done of the run that the write started, because the view could not tell which run a done belonged to.
     - medium
     - The start level crosses under a handshake that the `clk` side acknowledges with its edge register, and the view looks for done low and then high only after that acknowledgement (interface note, BIST sequence and Resets alone).
     - `test=reset_hclk` (start written at every `hclk` cycle near the old run's end, status read at every edge), also `test=reset_hclk_start` alone
   * - F9
     - With the claims of F7, a miss that was granted an MSHR and refused a victim line took its bank's victim-line claim as an eviction, and that claim counted ahead of other banks in the victim-line order in every cycle, although an eviction is granted a line only with an MSHR. With every MSHR busy and the writebacks drained, the evictions waiting in two banks were counted ahead of a third bank's probe in every cycle and never served, so they never moved behind it, and the probe was refused a line for as long as the home agent held its grants, with all sixteen lines free.
     - high
     - An eviction's claim counts only while an MSHR is left for its lookup after the requests and claims ahead of its bank, and a claim that is not live neither counts nor refuses, so a bank is counted only for a lookup that can be granted the entry or beside a live claim that counts (specification, Reservation and Claims; protocol note, Victim buffer).
     - `test=limits` (probes of dirty lines while evictions of two other banks wait behind busy MSHRs), also `test=probe_behind_evictions` alone
