SRAM path bar in the assembled slice, and the layout after the RTL mends
========================================================================

The signed-off layout (make signoff at ce60072) is of the RTL of c4a9eca. Five mends changed the RTL after it, each with a bench check that failed before it: the hub's reservation order (a probe starved while every MSHR was busy), the owed count of `da_rdata` beats across a `clk` reset, the hold of a lookup that back-invalidated, the done view after an `hclk` reset, and a second change to the hub's victim-line order (an eviction held off by a stream of probes). A sixth change moved the fill's way into the grant's own request, for the SRAM path bar below. This record covers the bar and the layout runs of the new RTL so far. The build folder was empty at the start of the session that made the figures up to the top's global routing, so those come from a rebuild; the top's detailed route and ECO passes continued from that build folder.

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

Top of the new RTL, routed
--------------------------

The build folder of the earlier session was kept, so the top started from its global-routed database of 47f65fc, and the partition's stages were all current.

Flow changes before the detailed route ended (aec2bd3, 308db6b, 8e3a4de):

- The slew fix runs inside the ECO's first pass, and its check (sizing only) inside refine, after their repair and before their reroute. On the top the first pass has rerouted every net whenever it ran (it changes more than 100 cells), so these changes cost no router run of their own, where the two stages of their own each paid the router's pass over the whole die (35 and 27 minutes in the last rebuild). Fill now starts from the ECO's last pass. The two stages stay as make targets, which the flow no longer runs.
- The flat sizes come from flat timing of the global-routed database (placement estimates of the top's parasitics, propagated clocks): `make flat-sizing FLAT_TOP=placed FLAT_PLACED=build/flat/grt FLAT_CLOCKS=propagated FLAT_TOP_DB=build/moray_l2c/7_grt.odb` resized 15 wire and output buffers (13 BUFx16f down to BUFx3 to BUFx12f, two output buffers to BUFx12f) and took that estimate from -51.2 ps (TNS -216.7 ps) to -25.5 ps (TNS -32.2 ps), func at SS. The list of cd4723a stays as flow/top/flat_sizes_cd4723a.txt.
- The ECO now uses flow/reroute.tcl's procedures instead of copies of its own. That changed an input of the partition's ECO stamp, so the partition's first ECO pass was run again in a scratch folder from its own `8_drt.odb` at 14 threads: it wrote the same `8_1_eco.odb` (MD5 71450a2d...), and the stamp was written for the new inputs. `make bank-gds` then ran fill again (its inputs include flow/reroute.tcl), which wrote the same `9_fill.odb` (fa47175e...), and found every later stage current.

The inline slew fix was tried first on the partition in a scratch folder, with a test file that lowers the limit and names a list of three sizes (one right, one with the wrong master, one absent) and a net to promote: it applied the one size, listed the other two, promoted the net and routed again with 0 violations; with the top's own file it stopped on `scan_out[44]`, which the partition does not have.

The partition's sign-off was run again on its unchanged database (`signoff run signoff/l2c_tag_bank.toml -j 2`, signoff 1.6d, 29 minutes): SIGNOFF PASS, 29 groups passed, the record group among them. `make bank-sram-paths`: 56.0 ps in and out, PASS. `make scan-shift-bank`: 8 of 8 chains as listed, 237 shift cycles, PASS.

`make top-gds FLOW_THREADS=14` then ran from the global-routed database of 47f65fc (flow of 8e3a4de, in a checkout of 6264f35, which adds only a picture to it):

.. code-block:: text

   8_drt        23:25 to 00:45 (router 1 h 17 min): 52619 16994 15546 1656 375 83 33 15 15 0
                0 violations, 826,443 um, 975,270 vias
   8_1_eco      00:45 to 02:11, repair mode on the route's extraction:
                repair_design: 129 slew misses, 85 buffers in 119 nets, 20 cells resized
                setup: 165 endpoints, 259 cells resized (99 up, 160 threshold voltage), 17 pin swaps,
                8 cloned, 2 buffers; -63.7 ps left on 4 endpoints (scan_out[29]), repair-mode derates
                hold: 3 endpoints (-2.6 ps at FF), 5 buffers
                slew fix: 155 pins over 288 ps, 15 flat sizes applied, 1 net of 46 loads split in 4,
                bank_cmd_data[127] and scan_out[44] promoted, 104 cells changed
                525 cells changed in all, whole reroute of 64,964 nets: 0 violations
   8_2_refine   02:11 to 03:36: before setup -60.8 ps SS (repair mode), hold +7.8 ps FF
                repair_design 18 buffers in 21 nets; setup 55 endpoints, 123 resized (59 up, 64
                threshold voltage), 17 pin swaps, 3 cloned; -60.8 ps left (scan_out[37]); no hold miss
                slew check: 26 pins over 288 ps, 2 drivers upsized, 24 left, all loads of two nets of
                36 and 46 loads, which the check does not split
                156 cells changed, whole reroute of 65,784 nets (router 1 h 19 min): 0 violations
   8_3_shift    03:36 to 04:26: removal at SS -74.7 ps (u_rst_sync.stage1_q RESETN), hold at FF -50.2 ps
                5 hold buffers; 24 cells changed (the buffers and 19 wire buffers beside the reset
                synchronizer, moved by legalization), 36 nets rerouted
                DRT-1231 at the SE pin of u_probe_queue.probe_addr_q[167], then at that of
                mshr_line[547]; each cell's nets lost their wires and the router ran again
                third run: 569 185 184 136 136 135 ... 135 (iterations 5 to 20 took no time)
                135 violations left: 66 metal spacing, 64 shorts, 5 cut spacing
   9_fill       stopped at once: route_fix: no free place for clkbuf_regs_0_clk within 60 um

The refine pass's database, routed with no violation, is pictured below (flow/image.tcl with FLOW_STAGE=8_2_refine, runs/moray_l2c_route_8e3a4de_refine.png): banks 0 and 1 on the south edge, the spine above them with M6 (blue) east-west, banks 2 and 3 in the west column under M7 (pink), and the notch in the north-east quarter.

.. image:: moray_l2c_route_8e3a4de_refine.png
   :width: 300

The shift pass's 135 violations lie on the clock's root nets (`clk`, `delaynet_0_clk`, `delaynet_1_clk`, `clknet_0_clk`, `clknet_0_hclk`, `clknet_2_0_0_clk_regs`) against VDD and VSS on M1 and M2 around x = 146 um, y = 75 to 121 um, on `bank_cmd_data[100]` and `[104]` (34 each), and on the nets of two moved wire buffers. The refine pass's route had no violation on them. Compared net by net (wire length in the two databases, one OpenDB session), 91 signal nets have another wire in the shift pass's database, against the 36 that the pass took up and the ten of the two cleared flops, so the router's own repair moved the others, the clock's root nets among them (`clk` 116 to 143, `clknet_0_clk` 203 to 232 database units). Why it could not clear them was not found; from its fifth iteration on, each took no time. The fill stage's route fix moves the cell nearest a marker between a signal net and a supply, and it found no free place for the clock's root buffer. The stage was not run further.

The shift pass had read -74.7 ps at SS of removal at the reset synchronizer, and its five buffers give +23.5 ps at SS and +5.7 ps at FF on estimates; without the pass the shift mode fails. What the next run needs, none of it tried:

- a shift pass whose reroute starts whole from the guides, as the first two passes did, or one that makes room for its buffers without moving other cells; the partial reroute's DRT-1231 handling cleared the nets of flops whose scan-enable pins had no access point;
- the router's report of the third run, read net by net, to find why the clock's root nets were routed again;
- the refine pass's 24 slew pins on two nets of 36 and 46 loads, which only the fix pass splits: they are over 288 ps on the flow's extraction and have not been compared with the library's 320 ps.

From global routing to the end of the shift pass the top's flow took five hours (23:25 to 04:26): the detailed route 1 h 20 min and the three ECO passes 3 h 41 min, two of them whole reroutes. The slew fix inside the ECO saved its two stages, but the refine pass changed more than 100 cells and so rerouted every net.

Top of the RTL of de15eed, to sign-off
--------------------------------------

The build folder was kept again. From 4341bd0 the top's ECO passes reroute every signal net from its guides as soon as they change a cell (`top_ECO_PARTIAL_CELLS` = 0), so the shift pass ran again from the refine pass's database, whole, with 12 threads (05:47 to 07:03):

.. code-block:: text

   8_3_shift    removal at SS -74.7 ps, hold at FF -50.2 ps (u_rst_sync.stage1_q RESETN)
                5 hold buffers; 24 cells changed; whole reroute of 66,186 nets (router 1 h 19 min)
                54636 18145 16450 1785 589 236 118 84 15 7 1 1 0
                0 violations, 827,349 um, 978,114 vias
                after (estimate): removal +23.5 ps at SS, hold +5.7 ps at FF

The session stopped with an error after it had written its database and report, at a line past the end of flow/eco.tcl as it had been read at the start, because that file was edited while the pass ran. The database was complete, so fill, the final stage, the final timing and the GDS were run by hand with the commands of their make stages (8 threads). Fill found no router violation and placed its fillers. The final timing on the views: func setup -0.7 ps at SS and hold +6.3 ps at FF, shift hold +3.6 ps at FF.

`signoff run signoff/moray_l2c.toml -j 4` on that layout (signoff 1.6d, 59 minutes) gave SIGNOFF FAIL, with 25 groups passing (equiv, crossings, lvs, grid, power at 139.86 mW, ir, bench, coverage, mutants, rtl, gatesim, routing and the rest), the record group open on its pending row, and four failing:

.. code-block:: text

   slack        setup/func/SS -0.664 ps, mshr_busy[22] to ha_req_data[18], 1 of 17981 endpoints
   electrical   slew: 11 pins over 320 ps at SS, worst wire37779/A 368.9 ps and clone37786/A 366.9 ps
   clocks       slew/*/TT: 15 of 8700 clock pins over 60 ps, worst ahb_hrdata[11] CLK 90.2 ps
   drc          rule/M4.W.3: 243 markers, the first at (40.58, 24.34) in bank 0

- The slew pins lie on the nets that carry bank 0's lookup address east to the match hub. One of them, from a BUFx10 at the bank's pin edge (78, 77 um) to four loads up to 160 um away, has 6.4 kOhm and 45.8 fF of extracted wire, and its far buffer takes 287 ps.
- The clock pins are one hclk leaf, 16 pins within 78 um driven by a BUFx12 (87 ps at SS on the detailed route already), which the tree's leaf span of 90 um left whole.
- Every M4.W.3 marker lies on an M4 pin of an SRAM inside a partition (`make top-drc-sram-pins`, which maps each marker into the partitions and tests it against the SRAM LEF's pin shapes). The SRAMs have no layout, and the partition's own run takes them as their LEF pins, but the top's run does not, so the partition's supply vias onto those pins stand alone in the top's GDS. Naming the SRAM's LEF, and then its Liberty as well, in the top's `[[macro]]` changed nothing (two runs of `--only drc`, 43 and 29 minutes). This is listed as a `tool:` row, with the own check standing in; it fails on a list with one marker moved away (`make top-drc-sram-pins-bad`).

The final stage of that layout, pictured as the refine pass's above (flow/image.tcl with FLOW_STAGE=final, runs/moray_l2c_route_4341bd0_final.png):

.. image:: moray_l2c_route_4341bd0_final.png
   :width: 300

Own checks on the same layout:

.. code-block:: text

   make flat-timing (routed parasitics of both levels, propagated clocks)
     func   SS  setup -23.4 ps (u_bank0/lkp_line[11] to mch_data[6]), hold +25.1 ps
     func   FF  hold -4.2 ps (u_bank1/da_cmd_data[1] to u_bank1/da_cmd_valid SI), TNS -10.4 ps
     shift  SS  hold +25.1 ps;  shift FF hold -4.2 ps (the same path)
     mbist  as func
     SRAM paths: into the SRAMs 40.3 ps, out of them 56.0 ps, bar 40 ps, PASS
   make scan-shift-top: 47 chains as listed, 684 shift cycles, PASS

On the refine pass's database (before the shift pass; netlist written from it, its extraction for both corners) flat timing had read -35.1 ps at SS on the same lookup path, hold -4.3 ps at FF, and the shift removal -72.2 ps.

The flat hold miss lies inside the partitions, on a scan input in func mode: the partition alone reads +4.3 ps on it, and the assembled slice 8.6 ps less, because the top's tree drives the partition's clock pin. Two partition ECOs with a larger hold margin were run in a scratch build and not kept. At 25 ps the repair added 1,312 hold buffers; hold at FF rose to +17.7 ps, but the whole reroute that followed took the paths out of the SRAMs to 36.7 ps, under the 40 ps bar. At 16 ps, with every unchanged cell locked during legalization, it added 123 buffers, and the partial reroute stopped with DRT-1231 at an untouched flop and left 68 violations on clock nets, which fill's route fix began to clear by moving clock buffers. The partition stays at 47f65fc.

Flow changes for the next layout, each tried on this build:

- Removal (4341bd0): the repair mode also times the reset pins' removal as shift does (flow/top/repair_removal.sdc). On the refine pass's database it reads -74.7 ps at SS, as the shift pass did. On the tree of 47f65fc's placement, rebuilt with it, the tree's repair leaves +61.6 ps at SS and +17.2 ps at FF.
- Threshold-voltage swaps (12f64bb) no longer count as changed cells, so a pass that only swaps keeps its wires.
- Global routing (f634312) is resistance-aware on the top. From the tree of 47f65fc the stage ended at +10.8 ps in the repair mode, against -7.0 ps without, with no overflow either way. From the tree rebuilt with the two changes on either side of it, it ended at -9.1 ps, so one comparison does not yet show a gain.
- hclk leaves (ee3f7e5) take a span of 60 um. The rebuilt tree splits the leaf above, and two others.

Top with the hub's claims, through global routing
--------------------------------------------------

The RTL with both mends as of af855f1, before the last hub change (8ecbbd6), was laid out to global routing with the flow changes above (8 threads, the partition of 47f65fc). The claims add about 400 registers to the hub:

.. code-block:: text

   synthesis    61,095 cells (58,893 for the RTL of de15eed), 15 chains of 9,109 flops
   6_cts        setup -130.7 ps at SS, hold +12.4 ps at FF (repair mode, placement estimates)
   7_grt        setup +17.9 ps at SS, hold +3.2 ps at FF (repair mode), 0 overflow, 965,301 um

8ecbbd6 changes only which of a claimed bank's lookups count in the victim-line order, so its top was started again from synthesis on the same build folder. Its flat sizes (flow/top/flat_sizes.txt) name cells of the netlist of 47f65fc and must be measured again on its global-routed database before its ECO.

Top of the RTL of 8ecbbd6, routed
---------------------------------

The top of the RTL of 8ecbbd6 (hub claims, the partition of 47f65fc) was built from synthesis with `make top-gds FLOW_THREADS=10` in a new build folder, with the flow of 5ec6609, up to global routing; its stamps were current for every later commit here, so the later stages continued from them:

.. code-block:: text

   synthesis    60,863 cells (28,898 um2), 47 chains of 9,109 flops
   6_cts        setup -159.8 ps at SS, hold +14.8 ps at FF (repair mode, placement estimates)
   7_grt        setup -0.4 ps at SS, hold +4.3 ps at FF (repair mode), 0 overflow, 973,467 um

Flat estimate on global routes (825bc7a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat estimate of a placed or global-routed top (scripts/flat_top_estimate.tcl) took every wire on placement estimates. On this 7_grt database that read func setup -100.6 ps at SS, on `scan_out[45]`, whose last wire read 263 ps with a slew of 794 ps; the top's own session on the global routes reads 98 ps and 297 ps for the same wire. The script now estimates on the database's global routes where it holds them. With that:

.. code-block:: text

   make flat-sizing (func, SS)        -71.5 ps (scan_in[46] into bank 3's replay entry), TNS -72.8 ps
                                      +3.1 ps with 5 wire-buffer sizes (flow/top/flat_sizes.txt)
   make flat-timing, func SS          SRAM paths 56.0 ps into the SRAMs and out of them, PASS
   make flat-timing, func and shift FF  hold -1.1 ps, u_bank3/da_cmd_data[1] to u_bank3/da_cmd_valid SI

The hold path lies inside bank 3: its launch flop hangs on the partition's gated branch and its capture flop on the register branch, and the two branches part at the partition's clock pin, which the top's tree drives with one BUFx12 for two banks (115 to 126 ps of slew at the pins at SS). Upsizing those two buffers to BUFx24 in a copy of the database moved the flat hold by 0.2 ps only, so it was not kept.

Detailed route and first ECO pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`make top-route FLOW_THREADS=10` (with a flat timing run and a sign-off drc run beside it): 0 violations after 20 iterations, the last ones at 30 to 34, 853,867 um, 1,029,693 vias, 2 h 00 min, 36.9 GB at its peak.

Flow changes before the ECO (9419728): a pass that changes up to 60 cells reroutes their nets alone, and flow/eco.tcl reroutes every net from its guides where that leaves violations. The first pass, with more, keeps the whole reroute. `make top-gds FLOW_THREADS=14`:

.. code-block:: text

   8_1_eco      repair mode before: setup -64.8 ps at SS, hold -1.6 ps at FF
                repair_design: 115 slew violations, 27 resized, 69 buffers
                repair_timing: -64.8 to -47.5 ps (scan_out[45]), 5 endpoints left; 3 hold buffers
                slew fix: 125 pins over 288 ps before; 5 flat sizes, one net split, 3 nets promoted,
                  scan_out[44] left (no straight guide of 30 um); 73 cells
                383 cells changed; whole reroute of 67,284 nets (1 h 42 min in all)
                31 violations: 13 shorts, 5 spacing, 13 rechecks
   8_2_refine   repair mode on the first pass's route: setup -40.5 ps (mch_data[18]) to -17.7 ps
                  (scan_out[45], 3 endpoints), 13 slew buffers; 50 cells changed
                partial reroute of 117 nets and the 11 nets of the violations:
                  5272 700 433 128 72, then killed for memory at 66

Most of the first pass's violations lie on two nets that run on M6 and M7 over banks 2 and 3 (`net38777` and `scan_in[22]`), against the top's M7 straps and the partitions' obstructions; the others lie between signal nets and on the clock net `clknet_2_3_0_clk_regs`, east of the spine.

The first pass's database (flow/image.tcl with FLOW_STAGE=8_1_eco, runs/moray_l2c_route_9419728_eco1.png): banks 0 and 1 on the south edge, the spine above them with M6 (blue) east-west, banks 2 and 3 in the west column under M7 (pink), and the notch in the north-east quarter.

.. image:: moray_l2c_route_9419728_eco1.png
   :width: 300

The refine pass was killed by the system for memory (its router at 28 GB) when a second router ran beside it (below). Two detailed routers of the top do not fit in the machine's 47 GB.

Fill from the first pass, in a second checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To reach sign-off figures sooner, the first pass's database was copied into a second build folder and taken to fill with `make top-gds FLOW_THREADS=4 top_ECO_HOLD_MODES=` at the same commit, which starts fill from `8_1_eco`. Fill's route fix moved five cells off the supply markers (one flop 41.2 um along its row) and routed 27 nets again. The router's first iteration over the die took 33 minutes at 4 threads and ended at 732 violations. Its later iterations read 263, 164, 74, 43 and 39 violations (the sixth ended 1 h 21 min after the fill stage started). The run was stopped there, before fill had written its database, so this layout has no final stage, timing views or sign-off.

Sign-off drc of the RTL of de15eed's top, tried again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`signoff run signoff/moray_l2c.toml --only drc -j 1` on the layout of the section "Top of the RTL of de15eed, to sign-off" (signoff 1.6d, 2 h 49 min) read the same 243 M4.W.3 markers, the first at (40.58, 24.34). Its note names only the top's `fakeregfile_64x64` as a black box taken as its LEF pins, not the partitions' `fakeram_256x64`. The `tool:` row stays, with `make top-drc-sram-pins` standing in.


Top of the current RTL (61f8fa1)
--------------------------------

61f8fa1 changes which requests and claims the match hub counts ahead of other banks in its two reservation orders. Only the top's netlist changes, so the partition of 47f65fc and its views stand. The top was built from synthesis in a new build folder with the flow of 738bb94, which equals the current flow for every stage input, at 14 threads.

A first form of the mend counted a request only where its own bank's claim did not refuse it, which put the claim compares (`lkp_line` against the claim registers) into the count of banks ahead. Its global route read -70.8 ps at SS (TNS -2,501 ps) in the repair mode, on `u_bank2/lkp_line[17]` through a 36-bit compare, the MSHR order and the victim-line order to `u_match_hub.vb_stage0_evict_q[1]`, and it was stopped before detailed routing. The form that was kept lets a claim that is not live neither count nor refuse, so the order depends on registers and the banks' requests alone, as before:

.. code-block:: text

   synthesis    61,312 cells, 15 chains of 9,109 flops (47 with the partitions' chains)
   6_cts        setup -136.8 ps at SS, hold +12.5 ps at FF (repair mode, placement estimates)
   7_grt        setup -39.6 ps at SS (TNS -99.6 ps), hold +8.9 ps at FF (repair mode),
                0 overflow, 958,498 um, 66,911 cells
   flat-sizing  func at SS on the global routes: -4.7 ps, +0.3 ps with 2 wire-buffer sizes
                (scan_in[42] into bank 3's request queue)
   flat-timing  on the same estimate, before the sizes: SRAM paths 25.9 ps into bank 0's
                fifth SRAM (47.9 to 56.0 ps in the other banks), 56.0 ps out of the SRAMs, FAIL;
                hold -0.9 ps at FF (u_bank3/da_cmd_data[1] to u_bank3/da_cmd_valid SI)

Seven endpoints miss in the repair mode at global route, all `mch_data` answer registers. The worst runs from `u_bank2/lkp_line[33]` through two placement buffers (BUFx6f, then a BUFx3 with 14 loads and 108 ps of slew, 228 ps for the two) to the MSHR compare and its OR tree. The repair mode times the banks' arcs 27% slower than sign-off, and flat timing on the same wires, with the banks' own netlists, reads -4.7 ps.

Estimates against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of 8ecbbd6, the repair mode read -0.4 ps on its global routes and -64.8 ps on the extraction of its detailed route, on `ha_rsp_data[20]` from the probe queue's ready flags (a select chain, a BUFx10 with 46 loads and two long wires of 13.3 and 28.9 fF). For the 11,690 nets of that top with over 3 fF of wire, the flow's extraction of the detailed route (8_drt.spef) gave 14.8% more wire capacitance than its estimate on the global routes (7_grt.odb), with medians of 1.13 below 5 fF of wire and 1.16 to 1.20 from 5 to 40 fF. The global-route stages therefore repair against wires about a sixth lighter than the router makes them. The flow was not changed for this layout, whose global route was already written.

Detailed route and ECO (61f8fa1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same `make top-gds FLOW_THREADS=14` went on from the global route:

.. code-block:: text

   8_drt        9 violations after 20 iterations (3 shorts, 2 spacing, 4 end-of-line),
                839,028 um, 1,020,388 vias, 1 h 17 min, 31.1 GB at its peak
   8_1_eco      repair mode before: setup -57.8 ps at SS (mch_data[15]), 147 endpoints,
                  TNS -1,140 ps
                repair_design: 98 slew violations, 30 resized, 63 buffers
                repair_timing: -57.8 to -11.4 ps (scan_out[46]), 5 endpoints left; 1 hold buffer
                slew fix: 125 pins over 288 ps before; 2 flat sizes, 2 nets promoted,
                  scan_out[44] left (no straight guide of 30 um); 71 cells
                357 cells changed; whole reroute of 67,098 nets, 1 h 18 min, 33.3 GB at its peak
                6 violations: 3 shorts and 3 spacing, 839,321 um
   8_2_refine   repair mode on the first pass's route: setup -26.7 ps at SS (mch_data[19]),
                  30 endpoints, TNS -139 ps; after repair_timing -0.7 ps (3 endpoints); 2 hold
                  buffers; 13 slew buffers; 49 cells changed
                slew check: 29 pins over 288 ps before, all left (scan-enable loads of nets of
                  60 loads behind one wire buffer, which the check pass does not split)
                partial reroute of 109 nets and the 4 nets of the violations:
                  3631 409 72 47 47 ... 1 1 0 violations, 32 min, 44.6 GB at its peak; 839,448 um
   8_3_shift    shift mode: hold +8.5 ps at FF before, no cell changed, no reroute
   9_fill       route fix: 0 violations to mend; 278,121 fill cells
   final        func and mbist: setup +10.0 ps at SS, hold +8.5 ps at FF; shift: hold +8.5 ps
                  at FF (the flow's extraction of the final database, both corners)
   final_gds    204 cells, 0 errors

One of the detailed route's shorts is a 70 um M7 wire of a signal net on a VDD strap over bank 2 (x = 82.18 um, y = 129.3 to 198.8 um), and one of its spacing markers lies on M6 between bank 2's `lkp_line[136]` pin wire and VDD. The first ECO pass rerouted every net, and its 6 violations include the same M7 short on the strap over bank 2, now on `lkp_line[136]`, and three shorts and spacings of M3 wires with VDD east of the spine. The first pass's own summary read -1,254 ps at SS after the reroute, on the estimates with which it times the rerouted nets; the refine pass's extraction of the same route reads -26.7 ps, so that figure is an artifact of the estimate and not of the route.

The first pass's database (flow/image.tcl with FLOW_STAGE=8_1_eco, runs/moray_l2c_route_61f8fa1_eco1.png), in the same floorplan as the RTL of 8ecbbd6: banks 0 and 1 on the south edge, the spine with M6 (blue) east-west, banks 2 and 3 in the west column under M7 (pink), and the notch in the north-east quarter.

.. image:: moray_l2c_route_61f8fa1_eco1.png
   :width: 300

Sign-off, flat timing and scan shift (61f8fa1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final database above, `signoff run signoff/moray_l2c.toml` (signoff 1.6d) ran every group but drc, bench, mutants and coverage with `-j 6` (`--only`, so no sign-off; 17 min), and drc alone with `-j 4` beside it:

.. code-block:: text

   pass         lock, size, placement, structure, crossings, design, equiv, grid, lvs, rtl,
                parasitics, slack, corners, power, macros, gatesim, routing, ir, exceptions,
                clocks, constrained, sdc (22 groups)
   fail         electrical: 5 pins over 320 ps at SS in every mode, 3 at FF; the worst
                  wire39066/A 364.4 ps and wire39065/A 363.5 ps, wire buffers on bank 3's
                  da_cmd_data[6] and [8] (bank_cmd_data[102] and [104])
                levels: the partition's GDS had no run of its own in this build folder
                goals: the bench's figures, whose group was left out of this run
   open         record (the pending row)
   figures      setup +10.0 ps, hold +7.2 ps, 32.5 mW, cell area 9,397.5 um2 (the partitions
                not counted), 839,450 um of wire, 57,816 timed endpoints

The five slew pins are on the wires from bank 3's `da_cmd_data` outputs, which face the notch. The slew fix in the first ECO pass promoted two of those nets to M7 and M6; these ones read under the stage's 288 ps target on the flow's own extraction, and over 320 ps on sign-off's. The refine pass's slew check left 29 pins over 288 ps, all scan-enable loads of nets of 53 to 60 loads behind one wire buffer, which it does not split; sign-off does not count those over its limit.

`make flat-timing` on the final databases of both levels:

.. code-block:: text

   func SS      setup -10.2 ps (TNS -23.0 ps), scan_in[43] into bank 3's request queue SI
                SRAM paths 44.6 ps into the SRAMs, 56.0 ps out, PASS
   func FF      hold -1.4 ps, u_bank1/da_cmd_data[1] to u_bank1/da_cmd_valid SI
   shift        hold -1.4 ps at FF on the same path; setup met
   mbist        as func

`make scan-shift-top` on the final databases: PASS, 47 chains, 713 shift cycles (74 s).

Not run, and open
~~~~~~~~~~~~~~~~~

- The top's drc group (`--only drc -j 4`, 39 min) is open on one rule alone: 303 M4.W.3 markers, and `make top-drc-sram-pins` finds every one on an SRAM pin inside a partition (PASS). The `tool:` row of the top's drc stays. With the partition's run in the build folder, `--only levels,bench,goals` passed levels and bench; goals errs there only for the layout figures that such a run does not measure.
- The top's whole sign-off run with `--record` and `make signoff` have not run on this layout. The partition was signed off again in this build folder after the top's run, `signoff run signoff/l2c_tag_bank.toml -j 6`: SIGNOFF PASS, 29 groups (setup +45.8 ps, hold +4.3 ps, 27.06 mW), the same figures as at 47f65fc.
- Open against the layout: 5 slew pins at sign-off on the wires from bank 3's `da_cmd_data` outputs, flat setup -10.2 ps on a scan input into bank 3, flat hold -1.4 ps inside bank 1 (partition-internal, +4.3 ps on the partition alone, so the partition needs more hold margin).
- The estimate of the global-route stages reads wire capacitance about 15% under the detailed route's extraction (above); the flow does not yet allow for it.
- The refine pass's partial reroute peaked at 44.6 GB of the machine's 47 GB, at 14 threads.

Slew at bank 3's da_cmd_data outputs (149a968)
----------------------------------------------

`make signoff` on a clean checkout of 612a199 (the layout above) failed the top's electrical group on 9 items, slew in each mode at each corner, which no pending row covered: 5 pins over the library's 0.32 ns at SS (worst wire39066/A 0.3644 ns, wire39065/A 0.3635 ns), 5 at TT (0.3375 ns) and 3 at FF (0.3246 ns), the same pins in func, shift and mbist. They are the first repeaters on the wires from bank 3's `da_cmd_data` outputs, which run 138 to 143 um down the notch.

Both levels were rebuilt from an empty build folder with the flow of 149a968 at 14 threads (`make bank-gds`, then `make top-gds`). The partition and the top up to its detailed route came out as before: partition setup +45.8 ps and hold +4.3 ps, and `signoff run signoff/l2c_tag_bank.toml -j 4` SIGNOFF PASS, 29 groups; top global route -39.6 ps in the repair mode, detailed route 9 violations.

The cause, read on that detailed route (8_drt.odb):

.. code-block:: text

   one corner loaded (SS), flow's extraction, func:   137 pins over 0.32 ns, worst place32899/A 425.1 ps
                                                      11 of them on da_cmd_data loads (293 to 425 ps)
   sign-off's electrical group on the same database   137 pins over at SS, worst place32899/A 0.4251 ns;
   (configuration outside the project, --only)        10 at TT, 22 at FF, in every mode

So the flow's extraction and a one-corner session read these slews as sign-off does. The ECO's first pass, though, judges them after its repair, and the repair gives these nets new buffers whose nets it times on estimates. In the rebuild, whose database before the pass is that of 61f8fa1's layout, the pass read only two of the bus's nets over its 288 ps target after its repair (`bank_cmd_data[117]` and `[122]`); the loads on the others are new wire buffers (wire39036 and on). On 61f8fa1's layout it promoted those two and left the others on M3. The refine pass's check left every load on a net that a partition drives as it was. The record of 61f8fa1's refine pass lists its 29 pins left as scan-enable loads, so where those wires went over 0.32 ns between that pass and the final stage was not traced.

The mend (149a968): the top's slew file names the whole bus by its pins (`promote_pins u_bank3/da_cmd_data*`), and its nets are promoted in both passes, whatever the repair did to them; a net whose guides are already up is left. The check pass also promotes a net that a partition drives wherever one of its loads is over the target. The same `make top-gds` gave:

.. code-block:: text

   first pass   setup -57.8 ps at SS before (repair mode, extraction of the detailed route)
                357 cells changed, 71 of them by the slew fix (48 drivers upsized, 2 flat sizes,
                one net of 58 loads split in 5); 32 nets promoted, one straight guide each;
                whole reroute, 1 h 28 min, 0 violations, 839,508 um, peak 41.4 GB;
                its own timing after the reroute, on estimates, -1254.0 ps at SS (not traced;
                the refine pass's extraction of the same database reads -32.6 ps)
   its route    one corner loaded, flow's extraction (8_1_eco.spef), func: 0 pins over 0.32 ns
                at SS and 0 at FF; worst da_cmd_data load 278.6 ps at SS (place32915/A) and
                229.6 ps at FF, where sign-off read 364.4 and 324.6 ps on 61f8fa1's final stage;
                sign-off's electrical group on this database (configuration outside the
                project, --only electrical -j 2, 12 min): PASS, 19 of 19 items, no slew pin over
                0.32 ns in any mode or corner
   refine       setup -32.6 ps at SS before (repair mode, extraction); 21 pins over 288 ps, all
                scan-enable loads of one net of 53 loads behind wire38670, listed as left;
                the 32 nets already promoted; 43 cells changed, 95 nets rerouted; see below

The refine pass's partial reroute stopped with DRT-1231 at the SI pin of
`u_match_hub.vb_line[341]` and then at the SE pin of `mshr_line[488]`, neither touched by the
pass. Each router run after a stop began with the violations that the stopped one had reached
(1,394, then 5,058), and the third run ended with 5,058. The pass then destroyed every signal
net's wires (68,365 nets) and routed again from the guides in the same session: 62,557
violations after the first iteration, 5,080 after the fifteenth, most of them in the spine
east of the victim buffer (x 175 to 250 um, y 75 to 150 um), where the first pass's whole
reroute had ended with none. That run was stopped. From b0962ae every later pass of the top
that changes a cell reroutes every signal net from its guides as its first router run
(`top_ECO_PARTIAL_CELLS` = 0). The first pass's database was kept: it changed 357 cells and took
the whole reroute under either bound. `make top-gds FLOW_THREADS=14` at b0962ae then gave:

.. code-block:: text

   refine       the same 43 cells; every signal net (68,045) rerouted from its guides, 1 h 25 min,
                1 violation (M6 spacing of net34327 to bank 2's edge), 839,399 um, peak 39.3 GB;
                -6.8 ps at SS after, on estimates
   shift        hold +7.2 ps at FF before, no cell changed; net34327 rerouted alone, 0 violations
   fill         nothing to mend
   final        func and mbist setup +6.1 ps at SS, hold +7.2 ps at FF; shift hold +7.2 ps

`make signoff FLOW_THREADS=14` in the same checkout (signoff 1.6d) then ran every step on these
databases:

.. code-block:: text

   partition      signoff l2c_tag_bank SIGNOFF PASS; bank-sram-paths 56.0 ps in and out, PASS;
                  scan-shift-bank 8 chains, 237 cycles, PASS
   top            top-check-floorplan 0 failures; scan-shift-top 47 chains, 713 cycles, PASS
   signoff        moray_l2c SIGNOFF OPEN: 28 groups pass, electrical 19 of 19 and slack 66 of 66
                  among them (setup +6.1 ps, hold +6.5 ps, 140.7 mW); open only on
                  the two pending rows: drc (303 M4.W.3 markers, the tool: row) and record
   drc pins       top-drc-sram-pins: 303 M4.W.3 markers, all on an SRAM pin in a partition, PASS
   flat timing    FAIL: func and mbist setup -32.1 ps at SS (TNS -42.1 ps), scan_in[40] into
                  the SI of u_bank3/u_queue.g_class[0].entry_q[2][4]; hold -1.4 ps at FF in
                  every mode, u_bank1/da_cmd_data[1] to the da_cmd_valid SI; SRAM paths 50.1 ps
                  in (u_bank2's fifth SRAM) and 56.0 ps out, PASS
   xcheck         PASS

The electrical group passes on the final layout, 19 of 19 items: the worst slew is 0.2956 ns at
SS on place32892/A (a buffer on `bank_cmd_valid[3]`) and 0.2978 ns at FF on the SE pin of
`mshr_line[850]`, against 0.32 ns, in every mode. The slew fix's report still names a net that
it promotes for a load over the target and for a pin of `promote_pins` twice, once in each form
of its name, and the second entry is left with no guide to move.
