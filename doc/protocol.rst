Moray-L2C protocol and tag pipeline
===================================

The slice keeps, for each of its 8192 lines, a tag and a state word, and moves coherence messages between the two L1s, the home agent and the data arrays. This note gives the rules that decide every lookup. The port and message formats are in the interface note.

Line state
----------

Each way has a 3-bit state, two inclusion bits (L1I, L1D), a lock bit and a reserved bit in the bank's state SRAM.

.. list-table::
   :header-rows: 1

   * - code
     - state
     - meaning
   * - 0
     - I
     - invalid
   * - 1
     - S
     - shared with the home agent, clean
   * - 2
     - E
     - exclusive, clean
   * - 3
     - O
     - not used; the slice gives up dirty data on every probe
   * - 4
     - M
     - exclusive, the arrays may hold data newer than memory
   * - 5
     - `OWNED_L1D`
     - exclusive, and L1D was granted ownership, so its copy may be newer than the arrays

Inclusion bits are set when a grant goes to an L1 and cleared only by an acknowledgement, so an L1 that drops a clean line silently still has its bit set. An L1 holds a line modified only in state `OWNED_L1D` with its D bit set.

The lock bit marks a way with back-invalidations outstanding (the line's downlock). Any lookup that hits a locked way, except an acknowledgement, is replayed. The reserved bit marks a way that a miss has chosen for its fill. Replacement never chooses a reserved way, and the grant's fill clears it.

State SRAM word (64 bits): way w's state in bits [5w+2:5w], its inclusion bits in [5w+4:5w+3] (I, D), the pseudo-LRU tree in [46:40], lock bits in [54:47], reserved bits in [62:55], and even parity over bits [62:0] in bit 63.

Tag SRAM m holds ways 2m and 2m+1: way 2m's tag in bits [29:0] with its parity in bit 30, way 2m+1's tag in [61:32] with its parity in bit 62. Bits 31 and 63 are zero.

A parity error is handled by cleaning the set and replaying the lookup, so the lookup sees a miss one replay later:

- a valid way whose tag has bad parity is rewritten as I with its inclusion and lock bits cleared, and keeps its reserved bit, because an MSHR may still own the way;
- a state word with bad parity is rewritten as zero, so every way of the set becomes I;
- acknowledgements ignore tag parity.

The hit itself uses only the tag compare, but the parity result still gates every outcome and the cleanup, so the parity tree on the SRAM read data is the longest path of the decide stage. Either error sets `ERROR_STATUS` bit 0. A dirty line lost this way is not recovered.

Lookup outcomes
---------------

Every request, probe, grant and acknowledgement becomes a lookup in the bank that owns its line. Each bank issues one lookup every two cycles. The hub compares the lookup's line with the MSHRs and the victim buffer and reserves a free MSHR and a free victim-buffer line where the lookup may need them. The bank then decides one outcome from the table below, in order (the first row that applies wins).

The replay buffer holds eight lookups, of which up-class lookups may take at most six, so a grant or probe always finds a place there.

Rules for every lookup but `ACK`:

1. Same set, same bank: if the lookup issued in the slot just before (two cycles earlier) had the same set and was accepted with an MSHR allocation, merge, MSHR retirement (`FILL_DONE`) or a victim moved to the victim buffer, the lookup is replayed. An older lookup needs no check, because the hub has seen its update.
2. Down order: a down-class lookup whose set equals that of an older down-class lookup in the replay buffer (or being pushed there) is replayed.
3. Lock: a lookup whose line hits a locked way is replayed.
4. Hold: a `GET_S` or `GET_M` is replayed when it hits a way held by an older lookup of its set that back-invalidated, or misses in a set where an older lookup holds any way (see Back-invalidation).

Up class (`GET_S`, `GET_M`, `PUT_M`):

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - hub finds the line in the victim buffer
     - `REPLAY` until the line has left
   * - `GET_S`, hub finds an MSHR with `mshr_merge_ok`
     - `MERGE` into it
   * - `GET_*`, hub finds an MSHR otherwise
     - `REPLAY`
   * - `GET_S` hit (S, E, M), or `OWNED_L1D` from L1D
     - `HIT`: grant S, set the requester's inclusion bit, `READ_TO_L1`
   * - `GET_S` hit in `OWNED_L1D` from L1I
     - `BACK_INV` to L1D, lock; the request is replayed
   * - `GET_M` hit in E, M or `OWNED_L1D` with no L1I bit
     - `HIT`: grant M, state `OWNED_L1D`, D bit, `READ_TO_L1`
   * - `GET_M` hit with the L1I bit set
     - `BACK_INV` to L1I, lock; replayed
   * - `GET_M` hit in S, no L1I bit
     - `MISS` as an upgrade: MSHR with `READ_UNIQUE`, the line's own way reserved, no victim
   * - `GET_*` miss, no free MSHR reserved, or a dirty victim and no victim line reserved
     - `REPLAY`
   * - `GET_*` miss, victim way has inclusion bits set, some way of the set locked
     - `REPLAY`, with no new back-invalidation, so one miss never invalidates a whole set
   * - `GET_*` miss, victim way has inclusion bits set
     - `BACK_INV` of the victim's L1s, lock on the victim; replayed
   * - `GET_*` miss, no way that is both unreserved and unlocked
     - `REPLAY`
   * - `GET_*` miss otherwise
     - `MISS`: MSHR allocated with the victim way, way reserved and set to I; a dirty victim (M) goes to the victim buffer with `READ_TO_SLICE`; a clean one is dropped without a message
   * - `PUT_M` from L1D, line in `OWNED_L1D` with the D bit, `bi_ok` low
     - `REPLAY`
   * - `PUT_M` from L1D, line in `OWNED_L1D` with the D bit
     - `PUT_GRANT`: lock, `WB_GRANT` to L1D
   * - `PUT_M` otherwise
     - `PUT_STALE`: `WB_CANCEL` to L1D

Victim choice: the first invalid way that is not reserved, else the pseudo-LRU way if it is not reserved, else the lowest unreserved way. A way whose lock bit is set is never chosen, and a miss that has back-invalidated its victim is replayed while any way of its set is locked.

Down class (`PROBE_INV`, `PROBE_SHARED`, `GRANT`, `WB_GRANT`):

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - probe hit, `PROBE_INV`, any inclusion bit set
     - `BACK_INV` to those L1s, lock; replayed
   * - probe hit, `PROBE_SHARED`, state `OWNED_L1D`
     - `BACK_INV` to L1D, lock; replayed
   * - probe hit in M, no victim line reserved
     - `REPLAY`
   * - probe hit in M
     - `PROBE_DONE`, data follows: `READ_TO_SLICE` into the reserved line, which sends the beats on `ha_rsp`; `PROBE_INV` leaves I, `PROBE_SHARED` leaves S
   * - probe hit in S or E
     - `PROBE_DONE`, clean; `PROBE_INV` leaves I, `PROBE_SHARED` leaves S
   * - probe miss, victim buffer holds the line, data not complete
     - `REPLAY`
   * - probe miss, victim buffer holds the line dirty
     - `PROBE_DONE`, data follows from that line, which becomes clean, so its writeback is answered `WB_CANCEL` (for `PROBE_SHARED` too, since the home agent now holds the data)
   * - probe miss otherwise
     - `PROBE_DONE`, not present
   * - `GRANT`
     - `FILL_DONE`: write the tag into the MSHR's way, state S or E (M for `GRANT_M`; `OWNED_L1D` when a miss was `GET_M`), inclusion bits from the MSHR's mask, clear the reserved bit, `WRITE_FILL`
   * - `WB_GRANT`
     - `WB_SEND`: the victim line sends `WB_DATA`, or `WB_CANCEL` if a probe took its data

Acknowledgement class (`ACK`), never replayed and never sent to the hub: clear the acknowledging L1's inclusion bit, clear the lock if `final`, and set state M if the acknowledging L1 is L1D and the state was `OWNED_L1D`, with or without data (L1D gives up ownership either way). An ack that finishes a `PUT_GRANT` therefore also leaves M with the D bit cleared.

A probe that matches an MSHR is answered from the line's current state. The grant that follows it on `ha_dn` fills the line afterwards.

Pseudo-LRU: a 7-bit tree, updated to point away from the way of each `HIT`, `MISS` and `FILL_DONE`. Its root (bit 40 of the state word) chooses between ways 0 to 3 and 4 to 7, the next two nodes (bits 41 and 42) between the pairs of ways 0 to 3 and of ways 4 to 7, and the last four (bits 43 to 46) within the pairs {0,1}, {2,3}, {4,5} and {6,7}. A node at 1 points the victim at its upper half.

Back-invalidation
-----------------

A `BACK_INV` outcome sets the way's lock bit and sends `INV` to each L1 in its mask. The top keeps a back-invalidation table of 16 entries (line address, way, L1s still to answer). Each L1 answers in order on `l1_wb`. An `ACK_DATA` or `WB_DATA` line is written to the arrays by `WRITE_L1WB`, issued by the top for that bank exactly `DA_WB_DELAY` cycles after the last beat. The top then sends an `ACK` lookup to the bank, marked `final` on the last answer. The lookup that caused the back-invalidation is replayed until the lock clears and then completes against the updated line. Data from L1s is never written into the victim buffer. A lookup whose outcome would be `BACK_INV` is replayed instead when the hub's answer has `bi_ok` low.

An up-class lookup that back-invalidates holds its hit way, or as a miss every way of its set, until it leaves the replay buffer. A younger `GET_S` or `GET_M` to that set is replayed when it hits a held way or misses. An L1 that asks again as soon as it has answered its `INV` therefore cannot take the line back first, and no younger lookup moves the pseudo-LRU away from a miss's victim. The holding lookup's wait then depends only on the acknowledgements, older lookups, down-class work and the hub's free MSHRs and victim lines, and not on how often the L1s ask. When it waits for an MSHR or a victim line, it takes its bank's claim on the entry at its first refusal, or once the one younger replay that may hold the claim has been granted, so hits and later requests cannot keep the entry from it. The specification's Reservation rule gives the bound. Down-class lookups hold nothing, because they issue ahead of up-class work.

A miss that has back-invalidated its victim is replayed while any way of its set is locked, so it never completes on another way before its own lock clears. Because no younger lookup touches the pseudo-LRU meanwhile, the miss then takes the victim it chose, unless an invalid way has appeared or a fill or an older lookup has moved the pseudo-LRU.

Miss handling
-------------

An MSHR holds the line address, the reserved way, the request kind, and up to four merged misses (source and transaction id). It sends `READ_SHARED` (all misses `GET_S`) or `READ_UNIQUE` on `ha_req` when it holds a credit. The grant on `ha_dn` becomes a `GRANT` lookup. Once the grant has been sent to the bank, the MSHR accepts no merge. After `FILL_DONE` it sends one `GRANT_S` or `GRANT_M` on `l1_rsp` for each of its misses and is freed. An entry with a merge in flight does not retire until that merge is written.

Victim buffer
-------------

Sixteen lines. Evictions may reserve a line only while at least two are free, so one line is always left for probes. A line is reserved by the hub, filled from `da_rdata` by the `READ_TO_SLICE` that the bank issued, and then either sends `WRITEBACK` on `ha_req` and waits for `WB_GRANT` (eviction) or sends its beats as `PROBE_DATA` (probe). A probe line needs no grant, so it always drains. Dirty probe data therefore always passes through the victim buffer, in place of the bypass from `da_rdata` to `ha_rsp` that the plan had, so the beats have a place to wait when `ha_rsp` has no credit. The latency run measures the last beat 21 cycles after the probe.

A probe that waits for a line takes its bank's victim-line claim at its first refusal as a replay, unless another probe of its bank holds it, and takes it from a waiting eviction at once. Probes of clean or absent lines, whose reservations go unused, therefore cannot keep the line from it, whichever bank they come from (specification, Reservation rule). While a bank's victim-line claim is held by an eviction, its probes are refused the line and do not count ahead of other banks, so a bank that probes in every slot while its eviction waits holds the line from no one. An eviction's claim counts ahead of other banks only while an MSHR is left for its lookup, so misses that wait for MSHRs in other banks cannot keep the line from a probe either.

MBIST
-----

March C- on all 22 macros in parallel: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0). Data backgrounds are all zeros and all ones. The victim-buffer macros take part at addresses 0 to 63 only. The run leaves every word zero.
