Top fourth pass: the static drop, the gap between flat timing and the views, and the edge rows
=================================================================================================

This pass analysed the four groups of misses that the third pass (runs/top_third_pass.rst) left on the top, changed the flow for each, and rebuilt the top from synthesis up to its ECO with the RTL of c4a9eca. The ECO's later passes, fill, GDS and a whole `make signoff` followed at a857ef7 (see "ECO completed and whole sign-off" below). The top's stages ran with the flow of 6507661; 70936e6, named below for the scratch runs, adds only the first part of this record to it. The partition is unchanged: its rebuild at 414fe02 gave the same `8_1_eco.odb` (e2868583) and `final.odb` (fa1a3ff3) as before.

Static drop at the banks
------------------------

The third pass read 5.07% (VDD) and 4.89% (VSS) against 2%, at the middle of banks 0 and 3. A probe reran sign-off's own drop analysis of that run (`build/signoff/moray_l2c/ir/VDD.tcl`, unchanged except for its output folder and the layer resistances) with some layers' resistance scaled down, to find where the drop lay:

::

   resistance scaled on                                   VDD drop
   none (the sign-off run)                                5.07%
   M7, V6, V7 halved                                      4.54%
   M8, M9, V8 to a quarter                                3.07%
   M8, M9, V8 to a quarter; M7, V6, V7 halved             2.44%
   M8, M9 to a fifth, V8 to a tenth; M7, V6 halved        2.24%
   M8, M9, V8 to an eighth; M7, V6, V7 halved             2.02%
   M6 to M9 and their vias to a hundredth                 0.53%

So most of the drop lay in the M8 and M9 mesh (1.6 um straps, a pair every 21.6 um), and the rest mostly in M7. Each bank draws about 38 mA at its 26.93 mW, through its M6 pins. M8 and M9 carry no signals, and global routing used 9% of M7's tracks.

The new grid (flow/top/pdn.tcl):

- M7: a pair of 0.544 um straps every 10.8 um (was 21.6);
- M8 and M9: straps of 2 um, the widest the deck allows, a pair every 5.4 um, 1 um from the next pair (was 1.6 um every 21.6 um).

The bump array keeps its 43.2 um pitch and 16 um pads. Each pad is now fed at four points on every M9 strap of its own net that lies wholly beneath it: two or three straps, where it had one (scripts/bump_points.py; on the old grid it writes the old points unchanged). With this grid and these points, the same analysis read:

- 1.65% (VDD) and 1.29% (VSS) on the third pass's routed database, with the grid rebuilt on a copy;
- 1.65% and 1.28% on this pass's `6_cts.odb`, with the third pass's instance powers.

Flat timing against the views
-----------------------------

The third pass read -60.4 ps in flat timing and -8.9 ps on the views. Its worst flat path runs from bank 1's `res_data[3]` register to `u_l1_port.rsp_fifo_q[552]`. On the views the same path read +9.1 ps. The 69.5 ps between the two lie in these places:

::

                                         flat      views
   clock at bank 1's clock pin           158.4     156.3 ps
   clock to the output pin               350.3     342.6 ps (views: the arc, at 34.3 fF)
   wire to the top's first gate           74.1      30.6 ps
   slew at that gate                     230.0     123.4 ps
   that gate (XOR2x2)                     67.9      52.7 ps

Bank 1's output buffer for `res_data[3]` (`output269`) stands at (105.9, 48.3) um in the partition, and the pin at (61.5, 72.3) um: a wire of about 68 um inside the partition lies behind the buffer. In flat timing, the buffer drives that wire and the top's wire as one network: the π model at its output has 4.9 fF, 2.42 kΩ and 29.3 fF. A view ends at the pin, so the top sees a driver with no wire behind it: 14.5 fF, 1.48 kΩ and 19.8 fF. The slew at the top's gate, and the gate's delay, follow from that.

Of 2,532 failing endpoints in flat timing, 2,249 start at bank 1's `res_data` outputs. Bank 1's registers are also clocked 17.6 ps after the top's.

A first fix held the partition's port buffers at their pins (within 6 um) while the placer ran. The partition still met its own budgets, and its final setup was +48.9 ps at SS (was +60.8 ps). But the long wire then hung behind the register's own inverter. On the worst path, the pin's buffer switched 391 ps after the register's clock, against 153 ps on the third pass's worst path. Flat timing of the third pass's top with that partition read -158.4 ps. The top's logic behind a bank's result outputs is deeper than the partition's output budget (460 ps) allows for, and it had met timing only because the outputs came early. That change was taken back (414fe02), and the partition stays as it was.

The fix kept instead: the top's repair stages (placement repair, tree, global route and ECO) time the four bank instances' arcs at a late derate of 1.27, in place of the SDC's 1.05 (`partition_derate` in flow/top/settings.tcl). That is about 70 ps on a clock-to-output arc of 330 ps. Sign-off, the flow's final reports and flat timing do not see this derate.

Flat timing on global-route estimates (`make flat-timing FLAT_TOP=placed FLAT_TOP_DB=.../7_grt.odb FLAT_CLOCKS=propagated`, func at SS):

::

   third pass   setup -78.4 ps, TNS -24,450 ps (mch_data[130] to bank 3's SRAM write data)
   this pass    setup -41.3 ps, TNS -247 ps    (scan_in[28] to a scan input in bank 1)

Detailed route
--------------

The flow of 6507661 repeated the third pass's global route figures at the tree (setup -53.0 ps at SS under the banks' derate, hold +24.2 ps at SS and +11.3 ps at FF) and after global routing (-37.4 ps at SS, one endpoint; hold -5.3 ps at FF), with no overflow (M7 at 7.9% of its tracks). The detailed route (14 threads, 1 h 24 min) went `56492 20530 19520 3823 1601 1008 702 437 298 167 47 20 19 16 15 14 14 14 9 9 9` and left 9 violations, all in the spine between x = 186 and 214 um: six M3 and M4 spacings to VDD or VSS, two M2 shorts between signal nets, and one V3 cut spacing. The ECO reroutes the nets named in them.

Router violations at the edges
------------------------------

Both of the third pass's last violations came from cells at an edge of the L:

- `scan_out[40]`'s driver stood in the last row under the notch's south edge, and its via to M5 landed 0.03 um from the notch's obstruction;
- on the south edge between banks 0 and 1, the data-array ports stand on M5 and M7 at their minimum pitch (132 on M5, 129 on M7, 0.048 and 0.064 um). A hold buffer for `da_rdata[83]` stood in the second row, at (148.39, 0.27) um, and its route went down through that pin field.

The floorplan now leaves the four rows (1.08 um) along every edge of the L empty, the notch's edges included (flow/top/floorplan.py).

ECO
---

The top's ECO gets a second repair pass, `refine`, after the first pass's whole reroute and before the shift hold pass (flow/eco.tcl, `top_ECO_HOLD_MODES` in flow/top/top.mk). It repairs slew and capacitance, setup and hold on the parasitics of that reroute. In the third pass, that reroute had left 3 setup endpoints at -8.9 ps and 56 slew pins, where the first pass's repair had read +10.3 ps on the route before.

ECO results and where the pass stopped
--------------------------------------

All figures here are from the flow of 6507661 at 14 threads (`make top-gds`), in `build/moray_l2c`.

The first pass (repair mode, the banks' derate on; `reports/8_1_eco.rpt`):

::

   pass repair   before: setup -78.4 ps SS, hold -5.0 ps FF     after: setup -78.4 ps SS, hold +5.1 ps FF (estimates)
                 repair_design: 144 slew misses, 35 cells resized, 95 buffers; setup: 340 cells resized, 2 cloned,
                 91 pin swaps; 21 hold buffers; 525 cells changed, 118 added
                 every signal net rerouted from its guides (64,758 nets, 1 h 34 min); 16 violations left

Its setup figure is under the derate: the worst endpoint, `scan_out[44]`, reads +6.2 ps on the plain views at the detailed route, and -78.4 ps under the derate, which adds about 80 ps to bank 3's 403 ps clock-to-output arc.

The refine pass then worked 93 cells (20 slew buffers, 52 cells resized, 6 hold buffers) and rerouted 240 nets of them and the 15 nets of the violations before. Its partial reroute went `5732 ... 899 552 186 123 72 67` over 7 iterations in 35 minutes, much slower than the shift pass's partial reroute in the third pass. It was stopped there, at 06:45, because neither it nor the shift pass after it could end within this session. The build's `8_1_eco.odb` is therefore the first pass's, and the ECO stage has no stamp: the next `make` runs the whole ECO again.

Measurement of the first pass's database
----------------------------------------

To measure the new grid, the edge rows and the derate on a routed top, a scratch copy of the build took the first pass's `8_1_eco.odb` through fill, the final stage and the GDS (`make top-gds` in a clean clone of 70936e6, with a stamp written for that database). This database is not the flow's result: it lacks the refine and shift passes, so its shift hold and removal are not repaired.

The top's own timing with the partition's views (final stage):

::

   func and mbist   setup +2.7 ps at SS, +114.6 ps at FF      hold +19.3 ps at SS, -10.9 ps at FF
   shift            setup +868.3 ps at SS                     hold -74.3 ps at SS, -53.8 ps at FF

`signoff run signoff/moray_l2c.toml --only ir,slack,electrical,routing,clocks,lvs -j 10`, on that GDS:

::

   ir          PASS on both rails: VDD 1.57%, VSS 1.18% (limit 2%), worst at the victim buffer's u_data_hi macro
               (157.8, 128.4) um; the item failing is the pending row, under which nothing fails any more
   slack       setup passes in every mode (nothing fails under the setup row)
               hold/func, mbist and shift at FF: -10.9 ps, u_victim_buffer.rdata_q[55] to the u_data_lo macro's wdata_in[55], 1 endpoint
               removal/shift at SS, TT and FF: -73.8, -60.6 and -52.7 ps, rst_n to u_rst_sync.stage1_q (the shift pass's work)
   electrical  slew: 82 pins over 0.32 ns at SS (worst 0.370 ns at wire31647/A), 46 at TT, 75 at FF
   lvs         2 shorts: VDD to _021889_ to net29951, and _004070_ to net29500
   clocks      PASS, 24 of 24

The 16 router violations, three of them shorts, that the ECO's whole reroute left lie in the spine and the pocket, between x = 184 and 225 um and y = 89 and 136 um, mostly signal wires against VDD or VSS on M3 and M4. They have not been analysed. The refine pass had taken their 15 nets up again when it was stopped. The old spacing under the notch and the old short on the south edge are gone: nothing failed under their pending rows.

The routed picture `runs/moray_l2c_route_fourth.png` is of this scratch final database (`make top-route-image`, flow of 70936e6). M7 (pink) carries the west column's buses over banks 2 and 3, M6 (blue) runs east-west in the spine.

`make flat-timing` in the same scratch copy (both levels' final netlists and SPEF):

::

   func and mbist  SS  setup -28.1 ps (TNS -251.7 ps), mch_data[131] to bank 3's g_sram[4] write data wd_in[8]   hold +19.8 ps
                   FF  setup +99.3 ps   hold -10.9 ps (the victim buffer's write data, as above)
   shift           SS  setup +868.3 ps  hold -73.8 ps (rst_n removal)
                   FF  setup +971.2 ps  hold -52.7 ps
   boundary skew at SS: bank 0 +2.7, bank 1 +5.1, bank 2 -30.2, bank 3 -6.6 ps (third pass: +8.8, +17.6, -33.9, -4.3)

Flat setup went from -60.4 ps (TNS -58.75 ns) to -28.1 ps (TNS -0.25 ns). No path out of bank 1's result outputs is among the worst any more. The worst path now runs into a bank, from a top register into an SRAM's write data.

Partition
---------

The partition was not signed off again in this pass. Its databases are byte-identical to the ones that got SIGNOFF PASS in the `make signoff` run at 39666da (`8_1_eco.odb` e2868583, `final.odb` fa1a3ff3), after its rebuild with the flow of 414fe02 (8 threads). The partition's timing views were not rewritten either: `final_fast.spef` and `final_slow.spef` are the same file, and a fast view written from `final_fast.spef` was identical to the one the top reads.

Pending rows
------------

`signoff/pending` was rewritten for the misses above. The rows for the notch's spacing, the south-edge short, setup and the static drop are gone, since nothing failed under them. The same groups were run again on the same database with the new rows (`signoff run --only routing,lvs,slack,electrical,ir,clocks -j 14`, scratch copy of 70936e6 with these rows). Every miss was matched by a row:

::

   OPEN  electrical   10 of 19 items passed
   OPEN  lvs          6 of 7 items passed
   OPEN  routing      4 of 12 items passed
   OPEN  slack        60 of 66 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PARTIAL moray_l2c (not signed off)

No whole sign-off run of the top was made in this pass, and the top has no `record` row.

Noticed and left
----------------

- The ECO's whole reroute now leaves 16 violations, where the third pass's left 4. They are all in the spine and the pocket.
- The refine pass's partial reroute took 5 minutes an iteration from its seventh on. The third pass's shift-pass partial reroute ran in about 25 minutes in all.
- `make signoff` from an empty build folder now needs about 5 hours for the top alone, more than half of a session.
- The derate is one factor for every arc of the four banks. The flat gap differs from port to port with the length of the wire behind each output buffer.
- Bank 2's registers are still clocked 30 ps before the top's. Bank 1's clock pin sees a 230 ps slew from the top's tree, and the views take no account of the clock's slew.
- The top's own output buffers can stand far from their ports as well: `scan_out[44]`'s buffer drives 63.4 fF through a 304 ps wire.

ECO completed and whole sign-off
--------------------------------

Commit a857ef7 gives each ECO pass after the first a database and a stamp of its own (`8_2_refine.odb`, `8_3_shift.odb` on the top), and fill starts from the last. Before it, all passes wrote `8_1_eco.odb` in turn under one stamp, so a stopped later pass cost the first pass's whole reroute again. The first pass's code did not change, only the names that it reads and writes. The partition's ECO and fill, rerun with this flow at 8 threads, gave the same `8_1_eco.odb` (e2868583) and `final.odb` (fa1a3ff3). The top's `8_1_eco.odb` (1e9ef012, the first pass at 6507661, whose inputs are unchanged but for `flow/eco.tcl`) was kept, and its stamp written for the new inputs. The top's refine and shift passes then ran at 14 threads:

::

   refine  before: setup -79.5 ps SS (under the banks' derate), hold -10.9 ps FF
           67 slew misses, 20 buffers; 52 cells resized; 5 hold endpoints, 6 hold buffers; 93 cells changed, 27 added
           240 nets rerouted, and the 15 nets of the violations before; partial reroute
           5732 899 552 186 123 72 67 67 4 3 3 2 2 2 2 2 2 2 2 2 2 in about 55 minutes: 2 violations left
   shift   before: hold -74.5 ps SS, -53.9 ps FF (rst_n removal at the reset synchronizer)
           2 hold endpoints, 6 hold buffers; 20 cells changed; 36 nets rerouted
           partial reroute 476 28 26 2 ... 1 in about 20 minutes: 1 violation left
           after: hold +19.1 ps SS, +5.2 ps FF (estimates)

`make signoff FLOW_THREADS=14` in a clean clone of a857ef7, with `build/` a link to the build folder, found every stage of both levels up to date but the top's fill, final stage and GDS, ran those, and then every check (signoff 1.6d, 09:30 to 10:11, 41 minutes in all: the partition's sign-off 4 minutes, the top's fill, final stage and GDS 5, its sign-off 22, flat timing 7):

::

   PASS  bank-gds, bank-abstract
   PASS  signoff l2c_tag_bank: SIGNOFF PASS (27 passed; setup +60.8 ps SS, hold +11.7 ps FF, 26.93 mW)
   PASS  bank-sram-paths, scan-shift-bank
   PASS  top-gds, top-check-floorplan (0 failures), scan-shift-top (47 chains, 683 shift cycles)
   FAIL  signoff moray_l2c: SIGNOFF FAIL
   FAIL  flat-timing
   PASS  xcheck

The top's final stage, on its own extracted parasitics with the partition's views: func and mbist setup +11.0 ps at SS and +120.6 ps at FF, hold +19.2 ps at SS and +5.2 ps at FF; shift setup +868.3 ps, hold +19.2 and +5.2 ps.

The top's sign-off (`build/signoff/moray_l2c`, 24 groups passed):

::

   failed  routing   1 M3 spacing, _030264_ against VSS at (197.419, 89.370) um; 7 pending rows whose misses are gone
           lvs       the pending row for the shorts, which are gone
           slack     the pending rows for hold at FF and the shift removal, which are gone; setup +10.7 ps, hold +5.2 ps
   open    electrical  slew: 49 pins over 0.32 ns at SS (worst 0.373 ns at wire36566/A), 39 at TT, 48 at FF
           record    no --record run yet
   passed  drc (3 of 3), ir (VDD 11.5 mV = 1.64%, VSS 8.9 mV = 1.28%), clocks, corners, crossings, gatesim,
           grid, macros, parasitics, power, sdc, constrained, exceptions, levels, goals and the rest
   figures setup_slack_ns=0.010654 hold_slack_ns=0.005183 power_mw=139.3 wire_length_um=8.4715e+05
           die_area_um2=85031 timed_endpoints=55305

Flat timing (`make flat-timing` in the same run):

::

   func and mbist  SS  setup -28.8 ps (TNS -266.3 ps), mch_data[131] to bank 3's g_sram[4] write data wd_in[8]   hold +19.4 ps
                   FF  setup +105.2 ps   hold +3.9 ps
   shift           SS  setup +868.3 ps   hold +19.4 ps;  FF setup +971.3 ps, hold +3.9 ps
   boundary skew at SS: bank 0 +2.2, bank 1 +4.6, bank 2 -30.9, bank 3 -7.2 ps (FF: +12.4, +14.5, -14.7, +5.9)

Hold and removal now pass at every corner, flat as well. The misses left are the one router violation, the slew pins, flat setup at SS, and the record row.

Where the router violations lay
-------------------------------

Each of the 11 violations between a signal wire and VDD or VSS that the ECO's reroutes left (16 after the first pass) lay on the M3 or M4 pad of a via stack from the M2 rails to the M5 straps. The stacks stand at every rail under each M5 strap pair, VSS at x = 186.51 + 5.4 k um and VDD 0.192 um east of it, which makes a column about 0.3 um wide every 5.4 um where M3 has no free track and M4 loses one track a rail. The other five markers lay within 2 um of such a column. The placement density there, 0.47 to 0.54 in 10 um windows, is that of the rest of the spine. The last one, `_030264_`, is a two-pin net between an AO22x1 and an OR5x1 in neighbouring rows under a VSS column; its only M3 jog runs beside a pad, and the shift pass's reroute from the same pins gave it back.

The fill stage now starts with a route fix (flow/route_fix.tcl): for each violation between one signal net and a supply, the cell of that net nearest the marker moves along its row to the nearest free place that keeps 0.6 um from the marker, the guides are updated, the nets of the moved cells and of the violations are routed again, and fillers follow. A level with no violation passes through untouched. At cd4723a (`make top-gds FLOW_THREADS=14`, with every stage before fill up to date) it moved `_072433_` (the OR5x1) by 0.918 um and routed 6 nets again; the router went `42 39 32 15 15 0` and left no violation; the fill stage took 22 minutes in all. The top's final stage then read setup +10.8 ps at SS and hold +19.1 ps at SS and +5.2 ps at FF in func and mbist (shift hold the same), against +11.0, +19.2 and +5.2 ps before. The partition's fill, rerun with this stage, wrote the same `9_fill.odb` (fa1a3ff3): it has no violation, so the route fix does nothing there.

Slew
----

The slew pins over 0.32 ns fall in three groups (func at SS, from the final database and SPEF):

- the top's wires from bank 3's `da_cmd_data` outputs to their first repeaters (`wire36566`, `wire36530`, ...; each net has one load): the partition's output driver, as its view gives it, reaches the repeater with 0.34 to 0.37 ns;
- the loads of two nets with 43 and 45 loads behind placement buffers (`place27139`, BUFx6f, and `place26400`, BUFx24), 0.33 to 0.35 ns;
- `mch_data` outputs driven by INVx3 (0.33 ns at the port).

The refine pass's repair_design saw 67 slew misses on the first pass's reroute and buffered them. These are on its buffers' first segments and on nets that the reroute lengthened.

Whole sign-off after the route fix
----------------------------------

`make signoff FLOW_THREADS=14` in a clean clone of cd4723a, with `build/` linked as before (every stage up to date, the top's fill, final stage and GDS from the route-fix run above), signoff 1.6d, 12:35 to 13:07:

::

   PASS  bank-gds, bank-abstract, signoff l2c_tag_bank: SIGNOFF PASS, bank-sram-paths, scan-shift-bank
   PASS  top-gds, top-check-floorplan, scan-shift-top
   FAIL  signoff moray_l2c: SIGNOFF OPEN (27 passed; open: electrical, record)
   FAIL  flat-timing: func and mbist setup -29.0 ps at SS (TNS -270.9 ps, mch_data[131] to bank 3's SRAM wd_in[8]),
         +105.2 ps at FF; hold +19.6 ps at SS, +3.9 ps at FF; shift passes; boundary skew -31.0 (bank 2) to +4.5 ps at SS
   PASS  xcheck

The top's sign-off: routing 6 of 6, lvs 7 of 7, slack 66 of 66 (setup +10.8 ps, hold +5.2 ps), drc, ir and clocks pass. Open, each with its row in `signoff/pending`: slew, with the same 49 pins at SS, 39 at TT and 48 at FF, and the record row, which follows a passing run.

The routed picture of this final database is `runs/moray_l2c_route_cd4723a.png` (`make top-route-image` at cd4723a, renamed from `runs/moray_l2c_route.png`, which stays the picture of 39666da).

.. image:: moray_l2c_route_cd4723a.png
   :width: 300

Slew fix
--------

This section reads the final database of cd4723a with its SPEF and the partition's views (one OpenROAD session, func, SS), and then records two runs of a new stage, the slew fix (flow/slew_fix.tcl, `make top-slew`), at 14 threads. Neither run was adopted: fill still starts from the ECO's last database, and starts from the slew fix only with `FLOW_SLEW_FIX=1`.

What lies behind the misses at cd4723a:

- **Flat setup into the banks.** The partition's timing views give each input pin one setup value (a scalar), taken with a sharp edge at the pin, so the top's timing on the views does not see what a slow edge at a bank's input costs inside the bank. The top reached 99 of the banks' input pins with more than 300 ps at SS and 65 more with over 200 ps; the views carry no limit, so neither the flow's repair nor sign-off's slew check sees these pins. The worst flat path, `mch_data[131]` into bank 3's SRAM, had a BUFx3 (`place29003`) driving 230 um of wire (54 fF) to `u_bank3/mch_data[11]`, which arrived with 717 ps; flat timing put 239 ps on that wire and 157 ps on the bank's input buffer behind it.
- **Ports.** `scan_out[44]` reached its port with 895 ps, 297 ps of wire beyond its output buffer `output989`, and flat timing reads that path at -18.6 ps. Ports carry no limit either.
- **Slew, bank 3's `da_cmd_data`.** Bank 3 is mirrored (MX), so these outputs sit at its north-east corner (x = 139.9 um, y = 283 um), facing the notch. The banks' column is a hard placement blockage (0.43 to 145.8 um by 129.6 to 291.6 um), so the nearest row is 141 um south, and the first repeater of each net stands there, at the end of 141 um of M3. This cannot be mended on the routed top. It needs rows in the channel east of banks 2 and 3, or these pins on another edge of the partition, and either means a rebuild.
- **Slew, two nets of 45 and 32 loads** behind the BUFx24 cells `place26400` and `place26410`. Their drivers switch in 26 ps, but the routes run about 200 um over M2 to M4 inside a box of 31 by 37 um, and the far loads see up to 0.36 ns.

The stage reads the ECO's last database with the SPEF that it extracts. It then:

1. limits the partitions' input pins (in run-time copies of the views) and the top's ports (`set_max_transition`) to the bounds in flow/top/slew_limits.tcl;
2. runs repair_design with a margin;
3. in the second run, also runs repair_timing;
4. legalizes the changed cells, and routes again only the nets of those cells and of the violations left before.

A level with no pin over a limit passes through. The partition did so, and its fill and final databases stayed byte-identical (fa1a3ff3).

::

   run  bounds   margin  repair_timing  changed cells  reroute              final stage (func)              flat timing, func SS
   1    150 ps   20%     no             708 (566 buf)  1172 nets, 36 min,   setup -37.3 ps SS, 32 slew pins  -55.3 ps, TNS -1006.3 ps
                                                       0 violations
   2    250 ps   30%     yes            1063 (707 buf) 1939 nets, 49 min,   setup -2.8 ps SS, 29 slew pins   -32.7 ps, TNS -855.0 ps
                                                       0 violations

   cd4723a, without the stage: final stage setup +10.8 ps SS; sign-off 49 slew pins at SS; flat -29.0 ps, TNS -270.9 ps

The slew pin counts are those of the final stage's own report; at cd4723a sign-off's count was 49 at SS. In run 1 the net into `u_bank3/mch_data[11]` came out as 30 um of M4 from a new repeater (read from its database), and `mch_data[131]`'s path left the top of flat timing's list. Its worst path became `scan_in[28]` into bank 1: there a BUFx2 (`wire37126`) that repair_design added before `u_bank1/scan_in[5]`, for a pin at 144 ps, cost 47 ps. How many bank input pins stayed over their bound after the routes was not counted.

In run 2, repair_timing found 23 endpoints but only swapped the pins of 51 cells. Under the repair mode's derate of 1.27 on the banks' arcs it stood at -73.4 ps, on `scan_out[44]`, before and after. In both runs `scan_out[44]` kept its 300 ps of wire to the port. The two nets of 45 and 32 loads were also left. repair_design times nets on placement estimates, and it reported no miss left on them ("Remaining 0"), so the routed wires are longer than it estimates. This is inferred from its report and was not traced net by net. The remaining pins are the `da_cmd_data` repeaters, which no repair on the routed top can reach (see above).

Both runs made the top's own setup and flat timing worse than without the stage, so the flow keeps fill on the ECO's last database. The database of cd4723a was rebuilt from that: `make bank-final` and `make top-gds FLOW_THREADS=14` at be2c1de reran both levels' fill, whose scripts had changed, and the final stages. The partition's `final.odb` stayed fa1a3ff3. On the top, the route fix moved the same OR5x1 by 0.918 um and left 0 violations. The top's GDS stage then found its inputs, the final database and DEF, unchanged by content. The final stage read func setup +10.8 ps at SS and hold +19.1 and +5.2 ps, as at cd4723a, and `make flat-timing` read -29.0 ps at SS (TNS -270.9 ps) and +105.2 ps at FF, also as at cd4723a. The stage stays in the flow as a target of its own, with its limits, for the next rebuild. What that rebuild needs:

- rows in the channel east of banks 2 and 3, or the `da_cmd_data` pins moved;
- bank input pin and port limits from the first repair on;
- a timing view whose input setup follows the slew at the pin.

Targeted slew fix
-----------------

The slew fix was written again as targeted edits (flow/slew_fix.tcl with flow/top/slew_eco.tcl), and fill now starts from it on the top (`SLEW_FIX_LEVELS = top` in flow/flow.mk). It works on the extracted parasitics of the ECO's last database (`8_3_shift`) and changes only what it names:

1. **Sizes from flat timing.** `make flat-sizing` (scripts/flat_sizing.tcl, sourced by flat_timing.tcl through `FLAT_HOOK` once the flat design is loaded) takes the top's cells that drive a pin on a failing flat path, tries every master of the same function for each, and keeps the one with the least total negative slack that leaves the worst slack no worse. On the final netlists and SPEF of cd4723a (func, SS) it wrote seven sizes (flow/top/flat_sizes.txt): three registers from SDFHx1 to SDFHx4 (`mch_data[131]`, `mch_data[132]`, `bank_req_data[66]`), one register's threshold voltage from L to SL (`l1_wb_ready`), and three wire buffers one or two sizes smaller, which lightens the long nets that drive them. On the same wires they took flat timing from -29.0 ps (TNS -270.9 ps) to -13.9 ps (TNS -13.9 ps), with `scan_out[44]` left. A flat session at FF with the same sizes read hold +3.9 ps, as before.
2. **Pins over 288 ps** (the library's 320 ps less 10%), at SS or FF on the flow's own extraction: a driver of the top's takes the next larger size of the same cell and threshold voltage until its net is under the target; a load on a net of 12 loads or more has the loads split into clusters of about 12 by location, each behind a BUFx6f at its centre, where the net's driver has enough setup slack in the repair mode; a load on a net that a partition drives has the net's straight guides of 30 um or more moved up to M7 (vertical) or M6 (horizontal), with guides on every layer between at both ends, and only that net routed again.
3. **`scan_out[44]` promoted by name**: its output buffer stands 110 um east of the west column, which has no rows, and its wire ran 112 um over M2 and 146 um over M3.

Run 3 (the first of this form; runs 1 and 2 are in the section above), at 58c8e63 but for a split bound of 40 ps, 14 threads:

::

   pins over 288 ps before   133 (flow's extraction of 8_3_shift, SS or FF)
   sizes from flat timing    7
   drivers upsized           38 (BUFx3->BUFx4f 14, INVx3->INVx4 10, BUFx2->BUFx3 10, others 4)
   nets split                2 (40 loads in 4 clusters, 62 loads in 6)
   nets left unsplit         4 (45, 43, 31, 31 loads; drivers at 18.1 to 38.0 ps in the repair
                             mode, and no straight guide of 30 um to promote)
   nets promoted             11 da_cmd_data nets of bank 3, and scan_out[44]
   cells added or changed    83; reroute of 193 nets, 0 violations; stage 26 min
   final stage, func         setup +10.8 ps SS, hold +19.2 ps SS and +4.4 ps FF;
                             39 slew pins, all loads of the four unsplit nets
   flat timing               func and mbist +7.0 ps SS (worst mch_data[130] into bank 3's
                             SRAM write data), +198.1 ps FF; hold +19.4 and +3.9 ps; shift passes

The da_cmd_data pins (up to 373 ps at cd4723a), the drivers over the limit and `scan_out[44]` left the list. A flat session on run 3's final database read the four unsplit nets' drivers at 42 to 72 ps of setup slack (func, SS) where the repair mode, with the banks' arcs derated by 1.27, had read 18.1 to 38.0 ps, so the split bound went down to 15 ps for run 4.

Rebuild from an empty build folder
----------------------------------

A new build machine had none of the earlier build folder, so run 4 (the committed split bound of 15 ps) had to start from an empty build folder: `make bank-gds bank-abstract FLOW_THREADS=8`, then `make top-gds FLOW_THREADS=14`, at 67f90f8 (the flow of 58c8e63). Every figure read so far equals the earlier runs' (stage start times from the stamps):

::

   partition   GDS and abstract, 21:50 to 22:15 (8 threads)
               final stage: func setup +60.8 ps SS, hold +33.4 ps SS and +11.7 ps FF, as in the
               partition's sign-off run; detailed route and ECO 0 violations
   top         synthesis 59,296 cells; synthesis to global route 22:16 to 22:44
               tree: setup -53.0 ps SS, hold +24.2 ps SS and +11.3 ps FF
               global route: setup -37.4 ps SS, hold -5.3 ps FF
               detailed route 22:44 to 00:14 (1 h 30 min):
               56492 20530 19520 3823 1601 1008 702 437 298 167 47 20 19 16 15 14 14 14 9 9 9
               ECO first pass 00:14 to 01:58 (1 h 44 min): 118 cells added, whole reroute,
               16 violations; hold +5.1 ps FF after it
               refine pass 01:58 to 03:05 (1 h 07 min): before setup -79.5 ps SS, hold -10.9 ps FF;
               27 cells added; partial reroute 5732 899 552 186 123 72 67 67 4 3 3 2 ... 2:
               2 violations; hold +5.0 ps FF after it
               shift pass, started again at 03:48 in the next session on the same build folder
               (the first start died with the session), to 04:24: 6 cells added, 1 violation;
               shift setup +868.3 ps SS, hold +19.1 ps SS and +5.2 ps FF, as at a857ef7

The refine pass's figures before it, its cells added, its reroute and the violations it left are those of a857ef7's refine pass above. The record's short digests of the partition's databases (`final.odb` fa1a3ff3, for instance) match none of the md5, sha1 or sha256 digests of the rebuilt files; which digest they were is not written down, so byte identity was not checked, only the figures above. From an empty build folder the committed flow needs about 6 h 30 min to the top's final stage at these thread counts: the partition 25 minutes, the top to global route 28, its detailed route 1 h 30, the ECO's three passes about 3 h 15, the slew fix about 26 minutes and fill with the final stage about 27 (the shift pass, the slew fix and fill with the final stage timed in the earlier runs, not in this one). The slew fix's run 4, fill, the final stage, flat timing and sign-off on this rebuild follow in the next section.

Targeted slew fix, run 4, and sign-off at 1c93f36
-------------------------------------------------

On the rebuilt build folder, `make top-gds FLOW_THREADS=14` at 1c93f36 (the flow of 58c8e63, split bound 15 ps) ran the shift pass above, the slew fix's run 4 (04:24 to 04:54), fill and the final stage with the GDS (04:54 to 04:59). `make signoff FLOW_THREADS=14` followed in the same checkout, signoff 1.6d, with every stage up to date; its last two steps, flat timing and xcheck, ran after a8df1dd had been committed in that checkout, and neither reads the two files that it changes.

::

   pins over 288 ps before   133 (as in run 3)
   sizes from flat timing    7
   drivers upsized           38 (the same as run 3)
   nets split                6: the two of run 3 and the four it left (45 loads in 4 clusters,
                             43 in 4, 31 in 3, 31 in 3)
   nets promoted             11 da_cmd_data nets of bank 3, and scan_out[44]
   cells added or changed    106; reroute of 242 nets, 0 violations; stage 30 min
   final stage, func         setup +10.5 ps SS and +214.0 ps FF, hold +19.2 ps SS and +4.4 ps FF;
                             shift setup +868.4 ps; one pin over the slew limit

   make signoff
   PASS  bank-gds, bank-abstract, signoff l2c_tag_bank: SIGNOFF PASS, bank-sram-paths, scan-shift-bank
   PASS  top-gds, top-check-floorplan, scan-shift-top
   FAIL  signoff moray_l2c: SIGNOFF OPEN (28 passed; open: electrical, record)
   PASS  flat-timing: func and mbist setup +7.0 ps at SS (mch_data[130] into bank 3's SRAM write
         data), +198.4 ps at FF; hold +19.0 ps at SS, +3.9 ps at FF; shift passes; boundary skew
         -30.8 (bank 2) to +4.7 ps (bank 1) at SS
   PASS  xcheck

The top's sign-off: slack 66 of 66 (setup +10.5 ps, hold +4.4 ps), routing 6 of 6, lvs 7 of 7, drc, clocks and the rest pass; ir passes at 1.65% (VDD) and 1.28% (VSS); power 139.3 mW. Electrical is open on one pin at SS, in func, shift and mbist: `_058046_/Y`, an INVx3 at 322.6 ps against 320 ps; TT and FF have none (49, 39 and 48 pins at cd4723a). The record row stays open, as it follows a passing run.

That pin was not over the target before the stage. It drives `bank_req_data[119]` to `u_bank1/req_data[55]` over 187 um of M6, a route that the stage did not change. The flow's extraction of `8_3_shift` read 48.1 fF of wire (29.7 fF of it coupling) and 272 ps; the final extraction read 57.0 fF, of which 45.2 fF is coupling, 16.7 fF of it to `net29676`, the net from `place29679` to `u_bank1/req_data[35]`, which the stage upsized (BUFx2 to BUFx3) and whose net it routed again, now beside this one (read from the final database and SPEF). The stage judges slews only before its reroute, so a new neighbour can take a pin over. A check pass of the stage (`9_1_slew`, a8df1dd) now sizes such drivers on the extraction of the stage's own database.


Check pass of the slew fix (run 5) and the top's sign-off
---------------------------------------------------------

a8df1dd gave the stage a check pass (`9_1_slew`, `FLOW_SLEW_PASS=check`), which fill now starts from. It extracts the first pass's database and sizes the drivers of the level's own that have a pin over the target there; it splits and promotes nothing. `make top-gds FLOW_THREADS=14` at a8df1dd, on the same build folder, ran the first pass again (it repeated run 4: 106 cells, 242 nets routed again, 0 violations; 05:55 to 06:30), then the check pass (06:30 to 06:57), fill, the final stage and the GDS (to 07:02).

::

   check pass, on its own extraction of 9_0_slew
   pins over 288 ps before   2; setup -29.4 ps SS in the repair mode (banks' arcs derated 1.27)
   drivers upsized           _058046_ INVx3 -> INVx4 (bank_req_data[119], the pin that sign-off
                             read at 322.6 ps in run 4), place29008 BUFx2 -> BUFx3
   cells added or changed    2; reroute of 4 nets, 0 violations; 27 min, most of it the router's
                             pass over the whole die
   final stage               func and mbist: setup +10.5 ps SS and +213.8 ps FF, hold +19.2 ps SS
                             and +4.4 ps FF; shift setup +868.4 ps; no pin over the slew limit

`signoff run signoff/moray_l2c.toml --record -j 10` at 5858c4b on that database (signoff 1.6d), beside `make top-check-floorplan`, `make scan-shift-top`, `make flat-timing`, `make xcheck` and `signoff run signoff/l2c_tag_bank.toml -j 4`:

::

   moray_l2c      every check passed: electrical 19 of 20 items, the 20th the stale pending row
                  (slew: 0 pins at SS, TT and FF),
                  slack 66 of 66 (setup +10.5 ps, hold +4.4 ps), routing 6 of 6, lvs 7 of 7, drc,
                  ir (VDD 11.5 mV, 1.65%; VSS 8.9 mV, 1.28%), clocks, power 139.3 mW and the rest;
                  verdict SIGNOFF FAIL, only because the two rows of signoff/pending (slew and
                  record) had no miss left under them; the 17 figures went into runs/signoff.csv
   l2c_tag_bank   SIGNOFF PASS, 28 checks
   own checks     top-check-floorplan, scan-shift-top, flat-timing and xcheck PASS
   flat timing    func and mbist: setup +7.3 ps SS (mch_data[130] into bank 3's SRAM write data),
                  +198.1 ps FF; hold +19.3 ps SS, +3.9 ps FF; shift passes; boundary skew -30.5
                  (bank 2) to +5.0 ps (bank 1) at SS

ce60072 commits the record row and empties signoff/pending. The routed picture of this database is `runs/moray_l2c_route_a8df1dd.png` (`make top-route-image`, renamed):

.. image:: moray_l2c_route_a8df1dd.png
   :width: 300

`make signoff FLOW_THREADS=14` at ce60072 in the same checkout (clean tree, every stage up to date, signoff 1.6d), 07:35 to 08:17:

::

   PASS  bank-gds, bank-abstract, signoff l2c_tag_bank: SIGNOFF PASS, bank-sram-paths, scan-shift-bank
   PASS  top-gds, top-check-floorplan, scan-shift-top
   PASS  signoff moray_l2c: SIGNOFF PASS (30 passed; not applicable: frozen, antenna, rebuilt, faults)
   PASS  flat-timing: the figures above (+7.3 ps at SS, hold +3.9 ps at FF)
   PASS  xcheck

The top's record item compared its 17 figures with runs/signoff.csv (19 of 19 items): setup +10.5 ps, hold +4.4 ps, 139.3 mW, 59,290 cells from synthesis, 847,581 um of wire. Both levels are signed off on this database. This checkout's build folder was rebuilt from empty at 67f90f8 and carried forward stage by stage as the flow changed (sections above); `make signoff` has not been run from an empty build folder at ce60072.
