SRAM path bar in the assembled slice, and the layout after the RTL mends
========================================================================

The signed-off layout (make signoff at ce60072) is of the RTL of c4a9eca. Five mends changed the RTL after it, each with a bench check that failed before it: the hub's reservation order (a probe starved while every MSHR was busy), the owed count of `da_rdata` beats across a `clk` reset, the hold of a lookup that back-invalidated, the done view after an `hclk` reset, and a second change to the hub's victim-line order (an eviction held off by a stream of probes). A sixth change moved the fill's way into the grant's own request, for the SRAM path bar below. This record covers the bar and the layout runs of the new RTL so far. The build folder was empty at the start, so every figure below comes from a rebuild.

Flat SRAM path check
--------------------

Flat timing now measures the requirement's 40 ps on functional SRAM paths in the assembled slice (func, SS, each level's parasitics): address, control and write data into all 22 macros, and the bank macros' paths from their clock pins. Before, only the partition's own check measured it, with the partition's inputs at their budgets.

On the placed top of c4a9eca's RTL (flat estimate of placement parasitics with ideal clocks, the constraints of that commit) the check failed on 6 of 22 macros:

.. code-block:: text

   flat_sram_paths: u_bank3/g_sram[0].u_sram.u_macro into 11.3 ps, out of 71.7 ps
   flat_sram_paths: u_bank3/g_sram[1].u_sram.u_macro into 14.6 ps, out of 89.4 ps
   flat_sram_paths: u_victim_buffer.u_data_hi.u_macro into -0.6 ps, out of - ps
   flat_sram_paths: u_victim_buffer.u_data_lo.u_macro into -4.2 ps, out of - ps
   flat_sram_paths: worst into the SRAMs -4.2 ps, out of the SRAMs 59.1 ps, bar 40 ps, FAIL

- Bank 3's tag SRAMs took their write data through the fill's way, which came from the hub's registered answer in the spine. Its edge reached bank 3's pin at 378 ps against the partition's 270 ps budget, with a slew of 536 ps, and the way then selected the 64 write-data bits of the read-modify-write word.
- The victim-buffer macros' read enable and address came through about 22 cells of the probe queue's selection.
- The session credited the macros only their own 10% derate. A derate on a library cell replaces the global one in OpenSTA, so the 5% OCV was lost on them and their setup check was not derated, while the budget uses 252 ps of access and 58 ps of setup.

Fixes, in one run:

1. Constraints (d504793): the macros carry 1.155 on access and on their setup check at both levels. On the partition's database of c4a9eca's RTL the worst SRAM path fell from 60.8 to 41.1 ps.
2. RTL (2f0aeb0): a grant brings its MSHR's way in its own request, fixed since the miss, so the hub's answer no longer reaches a tag SRAM's write data.
3. Flow (0c6a234): every repair session of the top sees the victim-buffer macros' setup checks at 1.75 and the banks' input checks at 1.10 (`repair_check_derate`), about 30 and 44 ps more, for the bar and for the views' sharp-edge setup values.

Partition of the new RTL
------------------------

`make bank-gds bank-abstract` at 2f0aeb0 (RTL with the bank's hold and the grant's way, stacked derates), 8 threads, 25 minutes:

.. list-table::
   :header-rows: 1

   * - figure
     - c4a9eca's RTL, this session's rebuild
     - 2f0aeb0
   * - synthesized cells
     - 11,261 (the partition's sign-off run)
     - 11,637
   * - final setup / hold (SS / FF)
     - +60.8 / +11.7 ps
     - +54.1 / +9.9 ps
   * - SRAM paths in / out (make bank-sram-paths)
     - 60.8 / 60.8 ps (single macro derate)
     - 77.6 / 75.6 ps (stacked derates)
   * - detailed route violations
     - 0
     - 0

The partition's repair works to a 45 ps setup margin, so with the stacked derates it now sees the SRAM paths as they are and took them past the bar with room.

`signoff run signoff/l2c_tag_bank.toml` on that database gave SIGNOFF FAIL with 25 groups passing (slack, electrical, routing, drc, lvs, equiv, gatesim, bench, mutants and coverage among them) and four failing:

.. code-block:: text

   fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": da_cmd_data[21], da_cmd_data[22], da_cmd_data[23]
   fail drop/VSS: 1.005 % (at most 1), 7.03 mV at g_sram[4].u_sram.u_macro (129.536, 22.944)
   fail die_area_um2: 10136 (at most 10100)
   fail cell_area_um2: 1708, recorded as 1655.7 (within 33.1)

- The top three bits of the `WRITE_FILL` id are now constant, since the bank sends the five-bit MSHR index there. They join the partition's list of constant outputs and the top's list of constant crossing sources.
- The floorplan stage sized the outline from the synthesized cell area at 54%, and the new RTL's 1,464 um2 gave 140.076 by 72.36 um, over the outline goal that RTL freeze fixed. The top's die follows the partition's abstract, and it grew to 292.68 um. The partition's settings now fix the outline at 139.536 by 72.36 um, and the starting utilization becomes 54.1%.
- The partition's static drop on VSS was 0.95% at c4a9eca and rose past its 1.0% share with the added logic, at the state SRAM. The M5 straps are now 0.216 um wide instead of 0.12 um, the next width that the platform allows.
- The record row in runs/signoff.csv held c4a9eca's figures (11,261 cells) and followed the next passing run.

`make bank-gds bank-abstract` at 47f65fc (14 threads) and `signoff run signoff/l2c_tag_bank.toml --record` on its database:

.. code-block:: text

   final     setup slow 45.8 ps   hold fast 4.3 ps   detailed route: 0 violations
   sram_path_slack: worst into the SRAMs 56.0 ps, out of the SRAMs 56.0 ps, bar 40 ps
   drop/VDD 0.84686 % (at most 1)   drop/VSS 0.835 % (at most 1)
   SIGNOFF PASS l2c_tag_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against 2f0aeb0's build, the fixed outline and the wider straps together left 8.3 ps less setup and 5.6 ps less hold at FF. Which of the two cost what was not separated. 4.3 ps of hold remain in hand.

Top of the new RTL through global routing
-----------------------------------------

The old RTL's top, built in a separate checkout to compare (8 threads), reached global routing with setup -37.4 ps at SS and hold -5.3 ps at FF and no overflow. The new RTL's top at 2f0aeb0 with the flow of 0c6a234 (14 threads):

.. code-block:: text

   6_cts   setup slow -58.5 ps   hold fast 14.2 ps
   7_grt   setup slow  -6.6 ps   tns slow -14.0 ps   hold slow 5.4 ps   hold fast -6.8 ps
   7_grt   overflow 0, wire length 949,405 um

The stage reports come from repair sessions and include the repair derates, so they read low on the paths that those derates cover. Flat timing on that global-route database (placement estimates of the top's parasitics, propagated clocks, the partition's extracted SPEF) passed the SRAM check with margin:

.. code-block:: text

   flat_sram_paths: u_bank3/g_sram[4].u_sram.u_macro into 53.6 ps, out of 81.5 ps
   flat_sram_paths: u_victim_buffer.u_data_hi.u_macro into 82.0 ps, out of - ps
   flat_sram_paths: u_victim_buffer.u_data_lo.u_macro into 82.2 ps, out of - ps
   flat_sram_paths: worst into the SRAMs 53.6 ps, out of the SRAMs 75.6 ps, bar 40 ps, PASS

Bank 3's tag SRAMs now read 119.5 ps and more. The other flat figures of that estimate are those of a database before its ECO: func and mbist setup -51.4 ps at SS (`scan_in[20]` into a replay entry's scan input in bank 0), hold -3.1 ps at FF, and the shift removal of `rst_n` at its synchronizer at -68.6 ps, which the ECO's shift pass is for.

The hub then changed once more (a9e68cb), and the partition's outline and straps changed (47f65fc), so the top was built again from synthesis at 47f65fc (8 threads). Its die came back to the 291.6 um square:

.. code-block:: text

   die.py: bank 139.536 x 72.360 um, side 291.60 um, middle channel 11.988 um, port strip 7.980 um
   6_cts   setup slow -83.3 ps   hold fast 8.7 ps
   7_grt   setup slow  -7.0 ps   tns slow -7.0 ps   hold slow 13.2 ps   hold fast -0.8 ps
   7_grt   overflow 0, wire length 944,647 um

Flat timing, func at SS, on that database (placement estimates of the top's parasitics, propagated clocks):

.. code-block:: text

   flat_timing func SS setup WNS -51.2 ps TNS -216.7 ps hold WNS 28.0 ps TNS 0.0 ps
   flat_sram_paths: u_bank3/g_sram[4].u_sram.u_macro into 50.8 ps, out of 56.9 ps
   flat_sram_paths: u_victim_buffer.u_data_hi.u_macro into 92.7 ps, out of - ps
   flat_sram_paths: worst into the SRAMs 50.8 ps, out of the SRAMs 56.0 ps, bar 40 ps, PASS

Not run
-------

The new RTL's top has not been routed in detail, and neither level has been through the ECO passes, the slew fix, fill, the final stage or `make signoff`. From an empty build folder these need about 6 h 30 min at 14 threads, more than the rest of the session held. Every SRAM path figure of the top above rests on estimates and on the typical-only macro views.
