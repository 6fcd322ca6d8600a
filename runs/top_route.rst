Top clock tree and global routing
=================================

The top `moray_l2c` was taken from its stitched placement (`5_1_scan.odb`, 15 chains of 8,685 flops, with the 32 partition chains passing through) into the clock tree and global routing, with the RTL of c4a9eca and the partition's views written from its routed, extracted database (third routed run, one corner a session, insertion delay 223 to 303 ps at SS in the first views). Repair runs under the mbist constraints with `scan_en` free, as at the partition. All runs used eight threads.

Clock tree
----------

The first tree hung the two victim-buffer macros' clock pins on leaf input nets, as the partition does with its SRAMs. Each `fakeregfile_64x64` has two clock pins of 25 fF, so the net feeding seven leaf buffers carried 55 fF of pins and every leaf on it took 244 ps:

::

   wire21824/Y (BUFx16f_ASAP7_75t_SL)            35.7   385.0
   clkbuf_leaf_378_clk_regs/Y (BUFx8_ASAP7_75t_L) 244.0   629.0
   mshr_busy[16]$_SDFFE_PN0P_/CLK                   1.9   630.9

Before repair that gave -210 ps of setup and -185 ps of hold at the tree's output, with 1,305 failing endpoints. A buffer of its own beside each macro, in parallel with the leaves (commit 98e85c8), took the same database to -208 ps (`scan_out` port paths only), -80 ps of hold and -12.5 ns of TNS. The partitions stay on the tree, which reads their insertion delay from the views' min and max clock tree paths and put four delay buffers ahead of the register tree to match them.

.. list-table:: Tree stage with the RTL of c4a9eca (flow of 98e85c8), worst slack in ps
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - before repair
     - -262.7
     -
     -
     - -75.5
   * - after repair
     - -33.9
     - 27.3
     - 77.8
     - 13.6

The twelve remaining setup misses end at the match hub's registers for bank 3 (`mch_data[138:120]`), the bank farthest from the hub, worst -33.9 ps. The top's register latency reaches 467 ps, and `report_clock_skew` reads 394 ps against the banks' clock pins at 103 ps, which leaves out the banks' own 223 to 303 ps.

Global routing
--------------

The first global route stopped in its overflow iterations with `GRT-0229` (an edge usage of 65535), with the stitched `scan_en` (8,690 loads) still unbuffered. With slew and capacitance repaired first (238 buffers in 36 nets), it ran on, but was still iterating after 18 of 50 rounds (about two minutes a round) and was stopped. A run of three rounds at a 0.1 layer adjustment gave the congestion report:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              725708        451849           62.26%             7 /  2 / 35792
   M3              989064        626383           63.33%             2 / 11 / 165738
   M4              719422        378445           52.60%             7 /  2 / 7673
   M5              704141        182618           25.93%             1 /  7 / 32819
   M6              521025        165239           31.71%             5 /  1 / 2541
   M7              554713         39998            7.21%             1 /  7 / 5282
   Total          4214073       1844532           43.77%            23 / 30 / 249845

Binned by region, the overflow lay over bank 2 (19,400, two thirds of it vertical), in the notch (15,500, mostly horizontal at y = 150 to 230 um) and over bank 3 (10,300), with little in the spine (100) or the pocket (100). About 800 nets crossed bank 2 from south to north, and about 800 joined the west column above the notch's corner to the pocket. Only about 120 of them were partition ports (`res_data`, BIST results); the rest joined top-level cells that placement had spread into the port strip, the channel between banks 2 and 3 and the strips beside the notch, which together held 2,770 um2 of the top's 9,350 um2 of cells after the tree. Over a bank the top has only M7, and round the notch it has only the 5.8 um strip, so those nets had nowhere to go.

Commit 7c8f500 removes the rows of the west column above the spine, so that the top's logic stays in the spine, the pocket and the middle channel (14,356 um2 of rows, 50% at the start), and raises the placement density target from 0.55 to 0.62.

Second floorplan
----------------

With the west column's rows removed, global placement still left 98 cells there (port buffers, tie cells of bank 3's constant inputs, and wire buffers that repair put along the long nets from the north pins), and detailed placement stopped with DPL-0036 because its default reach is 27 um. A placement blockage over the column (722b915) did not change that, since repair inserts the wire buffers after global placement. The flow now legalizes through one procedure whose reach a level may widen, and the top lets cells travel 200 um (fa9b652). The top then placed with 59,935 cells, and its floorplan check reads channels of 11.448 and 11.880 um, 0 misplaced pins, no net above M7 and 6.2% SLVT. The scan shift simulation passes all 47 chains on the stitched placement (683 shift cycles, 136 s).

.. list-table:: Tree stage, flow of fa9b652, worst slack in ps
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - before repair
     - -416.8
     -
     -
     - -108.0
   * - after repair
     - +10.4
     - +28.4
     - +193.2
     - +14.7

Repair after the tree inserted 4,677 hold buffers (65,279 cells after the stage), against 619 in a partition. We have not yet looked at which paths took them.

Global routing on the second floorplan
--------------------------------------

The flow's global route (adjustment 0.25) again entered its overflow iterations and was still iterating after 38 of 50 rounds, when it was stopped. A run of three rounds at a 0.1 adjustment on the same tree database gave:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              778946        363882           46.71%             6 /  1 / 11358
   M3             1002568        478435           47.72%             1 /  7 / 49866
   M4              722741        340388           47.10%             6 /  1 / 4039
   M5              705470        174940           24.80%             1 /  5 / 5026
   M6              521025        191765           36.81%             5 /  0 / 1780
   M7              554713         44466            8.02%             1 /  4 / 235
   Total          4285463       1593876           37.19%            20 / 18 / 72304

The overflow fell to 72,304 from 249,845. Most of what is left lies on layers that the banks block (14,600 over the west column, 6,400 over bank 0 and 3,500 over bank 1), where the router spilled wires that the spine could not hold. The spine's own horizontal overflow (5,500) sits between x = 90 and 180 um, round the match hub, where the four banks' buses meet the L1 port's and the pocket's.

The next step is a taller spine in the west half. The port strip above bank 3 now holds no cells, so banks 2 and 3 can move up by about 29 um (spine 54 um instead of 24.84 um, port strip 6 um), which adds about 4,000 um2 of rows and a third more horizontal tracks west of the middle channel without changing the die. It has not been tried.

Taller spine
------------

Banks 2 and 3 moved up by 30.24 um (commit 27c9d4d), so the spine is 55.08 um tall in the west half and the port strip 5.13 um. The tree stage then read -41.9 ps of setup at SS (26 endpoints, the worst on `scan_out[21]`, which carries bank 0's chain to the north edge) and +14.0 ps of hold at FF after 3,149 hold buffers. Three global-route rounds at a 0.1 adjustment gave 52,079 units, nearly all vertical over banks 2 and 3:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              748873        409853           54.73%             5 /  1 / 911
   M3              994618        563653           56.67%             1 /  5 / 40711
   M4              721010        384848           53.38%             5 /  0 / 702
   M5              707325        215323           30.44%             1 /  4 / 8674
   M6              521180        182508           35.02%             4 /  0 / 1012
   M7              555688         49578            8.92%             1 /  3 / 69
   Total          4248694       1805763           42.50%            17 / 13 / 52079

Every overflowing cell over a bank had a capacity of 0, though only 465 nets cross bank 2 (328 from bank 3, 137 from the north pins) and M7 has about 2,000 tracks over it. With only 200 of those nets routed, the router still put them on M3 and overflowed by 24,926 units, and M7's resources were 628,332 against 1,630,252 with the banks removed. The banks' abstract blocks M1 to M6 and has nothing on M7, but the global router closes the layer above every obstruction of a macro's master: with the M6 obstruction cut to the bank's north half, M7 closed over that half only. It does not do so for an obstruction of the block.

Commit 90740b4 routes with a copy of the bank master whose M6 obstruction stands on the block instead (`flow/macro_obstructions.tcl`, in the grt and eco stages); the real master comes back before the database is written, so the detailed router and sign-off see only that one. With the 200 nets, overflow fell to 0 and they used M7. On the whole top, three rounds at a 0.25 adjustment then gave 16,015 units, all horizontal, in a column from x = 120 to 180 um. Every net between the west half and the pocket crosses x = 145.8 um in the 71 um between the spine's foot and the notch, about 2,000 of them (`res_data` of banks 0, 2 and 3 to the match hub, which placement put in the pocket, and the victim buffer's read data), which at that adjustment leaves about 3,300 horizontal tracks, before the rails and the pin access on M2.

Raising the victim-buffer macros to the notch's south edge, so that bank 1's buses pass beneath them, did not help: three rounds at 0.25 read 18,427 units on that floorplan. The top now routes at a 0.1 adjustment. The flow's global route at 0.1 on that placement was still in its extra iterations (21 of 50, about 1.5 minutes each) when that run was cut off.

Placement by unit
-----------------

A probe counted the nets with pins on both sides of x = 145.8 um on the globally placed top and traced each back and forward through logic to the registers of the units it joins (the netlist is flat, and only registers keep their unit's name). On the placement of flow a13a879 with the routability option off, 2,541 nets crossed. The placer had put the MSHR file's registers in the west half (1,004 of 1,032, median x = 90 um) and the match hub's and the probe queue's in the pocket (median x = 228 and 252 um), so the banks' lookup lines went east to the hub and the probe queue, and the hub's compare against the MSHR lines was split between the halves.

Trials, each one global placement from the same floorplan (4 threads):

.. list-table::
   :header-rows: 1

   * - placement
     - nets across x = 145.8 um
     - note
   * - as placed, flow of a13a879 without the routability option
     - 2,541
     - overflow 0.10 reached
   * - routability-driven (flow a13a879, the whole flow at 8 threads)
     - 2,963
     - -84.0 ps at SS after the tree, against -16.0 ps without it
   * - MSHR file and match hub each fenced with an OpenDB region
     - 2,541
     - the global placer ignored the regions
   * - match hub's registers held in the spine west of the window
     - 2,521
     - the MSHR file moved east on its own
   * - MSHR file's registers held in the pocket
     - 1,929
     - the hub moved to the window
   * - MSHR file in the pocket, probe queue in the pocket beside it
     - 2,141
     -
   * - MSHR file in the pocket, probe queue in the west half
     - 1,503
     - stopped on divergence at overflow 0.18
   * - the same with one register in four held
     - 1,491
     - stopped on divergence at overflow 0.19
   * - MSHR file in the pocket, probe queue in the west half, then released and placed again from there
     - 1,945
     - overflow 0.0985 reached

The placer's minimum feasible density is 0.62, the same as the target, so every bin is full, and with the held registers the timing-driven pass diverged before the cells spread. The last row, which spreads the cells to the target, is what the flow does now (`place_anchors`, commit 58d43ea).

Three global-route rounds at a 0.1 adjustment (a probe with the flow's routing setup, on each run's tree-stage database, 2 threads):

.. list-table::
   :header-rows: 1

   * - placement
     - tree stage, SS / FF hold
     - overflow after three rounds
     - wire length
   * - as placed (flow of a13a879, routability option off)
     - -16.0 ps / +14.6 ps
     - 1,942 (M6 1,218, M4 410, M2 298)
     - 1,186,646 um
   * - units held during the first placement (commit 58d43ea)
     - -4.2 ps / +14.2 ps
     - 619 (M6 538)
     - 1,028,676 um

With the units held, the window between the halves carries about 100 units of overflow. The other 515 lie in gcells of capacity 0 on the flanks of the middle channel, from x = 133 to 139 um over bank 0 and from 151 to 160 um over bank 1, between y = 20 and 80 um: the placer fills the 11.4 um channel with the hub's victim-line registers and repair buffers up to the spine, and the horizontal wires that the channel cannot hold spill onto the banks' edges, where no horizontal layer is free. The flow's own global route on the run without held units was still in its extra iterations after 110 minutes (38 of 50) and was stopped.

A trial that kept rows in the middle channel only in its lowest 18.9 um (a placement blockage above, with the placement density raised from 0.62 to 0.65 for the lost rows) read +19.3 ps at SS and +14.6 ps of hold at FF after the tree and 1,619 nets across the window, but 1,586 units of overflow after three rounds (M6 1,334). The overflow moved to the channel's foot and the south strip from x = 150 to 180 um and y = 0 to 30 um, 1,265 units of it in gcells of capacity 0 over bank 1: the pin registers squeezed into the foot and the `da_rdata` pins, which run to x = 162 um under bank 1, need more horizontal tracks than the 2.16 um strip below the bank holds. The trial was not kept.

A second trial capped the channel above its foot at 40% density with a partial placement blockage (density 0.64) instead. It stopped at detailed placement: 396 of the rows' end cells failed the legalizer's row check. The cause was not looked into, and the trial was not kept.

Flat timing estimate
--------------------

`make flat-timing FLAT_TOP=placed FLAT_TOP_DB=build/moray_l2c/6_cts.odb FLAT_CLOCKS=propagated FLAT_PLACED=build/flat/cts`, with the routed partition's own netlist and extracted SPEF in every bank (`FLAT_BANK_NETLIST=build/l2c_tag_bank/final.v FLAT_BANK_SPEF_SS=build/l2c_tag_bank/final_slow.spef FLAT_BANK_SPEF_FF=build/l2c_tag_bank/final_fast.spef`, since the sign-off run of the partition here wrote no SPEF of its own) and the top's tree-stage database of commit 58d43ea on placement estimates. Every figure is an estimate:

::

   flat_timing func SS setup WNS -103.2 ps TNS -23624.3 ps hold WNS 20.3 ps TNS 0.0 ps
   flat_timing func FF setup WNS 77.1 ps TNS 0.0 ps hold WNS 0.0 ps TNS 0.0 ps
   flat_timing mbist SS setup WNS -103.2 ps TNS -23624.3 ps hold WNS 20.3 ps TNS 0.0 ps
   flat_timing shift SS setup WNS 810.8 ps TNS 0.0 ps hold WNS -67.0 ps TNS -133.9 ps
   flat_timing shift FF setup WNS 977.4 ps TNS 0.0 ps hold WNS -44.9 ps TNS -89.7 ps
   boundary u_bank0 SS top_mean 325.3 ps top_spread 33.0 ps bank_mean 335.1 ps bank_spread 43.2 ps skew 9.8 ps
   boundary u_bank1 SS top_mean 325.6 ps top_spread 69.2 ps bank_mean 348.9 ps bank_spread 43.2 ps skew 23.4 ps
   boundary u_bank2 SS top_mean 325.2 ps top_spread 68.1 ps bank_mean 307.9 ps bank_spread 43.1 ps skew -17.3 ps
   boundary u_bank3 SS top_mean 325.3 ps top_spread 70.6 ps bank_mean 345.2 ps bank_spread 43.2 ps skew 19.9 ps

The worst setup path runs from the hub's `mch_data[132]` register to an SRAM of bank 3, the decision leg to the bank farthest from the hub. The shift misses are the removal checks of `rst_n` and `hresetn` at the first stage of their reset synchronizers, which shift still times. Neither has been worked on.

The flow's global route
-----------------------

The flow's own global route on the 58d43ea top (8 threads, 0.1 adjustment, M6 over the banks on the block) ran its 50 extra iterations, about 1 minute each at first and 5 minutes at the end, and stopped with 49 units of overflow (GRT-0116, 2 h 25 min):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              749756        381436           50.87%             1 /  0 /  1
   M3              994606        423338           42.56%             0 /  0 /  0
   M4              720844        319869           44.37%             0 /  0 /  0
   M5              707160        127891           18.09%             0 /  1 /  2
   M6              521678        159775           30.63%             1 /  0 / 41
   M7             1442756        165786           11.49%             1 /  0 /  5
   Total          5136800       1578095           30.72%             3 /  1 / 49
   [INFO GRT-0018] Total wirelength: 1064771 um

43 of the 48 congested gcells have a capacity of 0 and lie on bank 0's east flank (x = 130 to 140 um, y = 0 to 70 um), beside the middle channel; the window between the halves is clear. The route writes no database when it ends congested, so the stages after it have not run.

The middle channel as a routing channel
---------------------------------------

The congestion report of that route names the nets in the capacity-0 gcells. A probe placed the data-array pins within the channel's width (flow/top/pins.py of commit dc9959e) on a copy of the 58d43ea tree-stage database, with every cell where it stood, and routed three rounds at 0.1: 777 units of overflow (M6 674), still on both flanks between y = 20 and 80 um, so the pins over the banks were not the cause. The nets there belong to the spine's logic that the placer had packed into the channel: victim-line registers of the match hub, their AO222 multiplexers, repair buffers and an hclk tree buffer, with loads in the pocket and the spine. From a cell beside a bank's edge, a wire can leave the channel only up the channel, which these cells crowd, or sideways onto the bank's M7, and the hop onto the bank crosses gcells in which the top has no horizontal layer.

Commit dc9959e keeps rows in the channel only in its lowest 18.9 um (a placement blockage above, rows cut there) and puts the 261 data-array pins within the channel's width: the 132 outputs on M5 and the 129 inputs on M7, one pin a track, centred on the channel. The pin script runs again once the power grid exists and keeps each pin off the straps of its own layer near its edge; on the tree-stage database of the first try, 30 pins had stood under an M5 or M7 strap. The earlier foot-only trial had failed only because the `da_rdata` pins then ran to x = 162 um under bank 1.

Figures of the flow of dc9959e (RTL of c4a9eca, partition of 58d43ea, 8 threads):

- placement: target density raised by the placer to 0.64 (GPL-0302, the cut rows); 59,809 cells placed and repaired, 64,132 after the tree, 64,736 after global routing and its repairs
- floorplan check: 0 failures, channels 11.448 and 11.880 um, 0 misplaced pins, SLVT 6.2% (3,714 of 59,809)
- three global-route rounds at 0.1 on the placed database (probe, 4 threads, 2 min 36 s): 0 units of overflow
- tree stage: setup +12.0 ps at SS and +121.3 ps at FF, hold +24.8 ps at SS and +10.2 ps at FF (estimated parasitics)
- the flow's global route: no overflow after two extra iterations, 1,000,690 um of wire, 65,773 nets, 15 minutes for the stage; setup -29.0 ps at SS on global-route parasitics before repair, then +30.5 ps at SS and +190.8 ps at FF, hold +35.6 ps at SS and +14.7 ps at FF

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              753749        368607           48.90%             0 /  0 /  0
   M3              995728        398427           40.01%             0 /  0 /  0
   M4              721124        291840           40.47%             0 /  0 /  0
   M5              707160        118085           16.70%             0 /  0 /  0
   M6              521678        189005           36.23%             0 /  0 /  0
   M7             1442756        128929            8.94%             0 /  0 /  0
   Total          5142195       1494893           29.07%             0 /  0 /  0

The removal of `rst_n` at its reset synchronizer in shift, read on the global-route database of this run: -55.3 ps at SS and -39.3 ps at FF, at both flops of `u_rst_sync` (the second is named `l1_wb_ready`, the port it drives). Shift holds every port to the tester's budget, 0 to 4 ns outside the clock's mean arrival, and these two flops are clocked 49 ps after that mean; the repair mode (mbist) has no such check, since the functional budgets take the reset as asynchronous. The routed database's ECO stage therefore gets a hold pass in shift after its repair (`top_ECO_HOLD_MODES` in flow/top/top.mk, one session a mode).

Flat timing estimate on the global-route database
-------------------------------------------------

`make flat-timing FLAT_TOP=placed FLAT_TOP_DB=build/moray_l2c/7_grt.odb FLAT_CLOCKS=propagated FLAT_PLACED=build/flat/grt` at commit 5d36257, whose defaults now take the routed partition's netlist and extracted SPEF (build/l2c_tag_bank/final.v, final_slow.spef and final_fast.spef). The top's wires are placement estimates, so every figure is an estimate:

::

   flat_timing func SS setup WNS -68.1 ps TNS -9921.5 ps hold WNS 29.5 ps TNS 0.0 ps
   flat_timing func FF setup WNS 105.8 ps TNS 0.0 ps hold WNS 0.1 ps TNS 0.0 ps
   flat_timing shift SS setup WNS 902.5 ps TNS 0.0 ps hold WNS -60.7 ps TNS -121.2 ps
   flat_timing shift FF setup WNS 1002.8 ps TNS 0.0 ps hold WNS -43.6 ps TNS -86.9 ps
   flat_timing mbist SS setup WNS -68.1 ps TNS -9921.5 ps hold WNS 29.5 ps TNS 0.0 ps
   flat_timing mbist FF setup WNS 105.8 ps TNS 0.0 ps hold WNS 0.1 ps TNS 0.0 ps
   boundary u_bank0 SS top_mean 325.6 ps top_spread 63.4 ps bank_mean 334.7 ps bank_spread 43.2 ps skew 9.1 ps
   boundary u_bank1 SS top_mean 325.5 ps top_spread 62.1 ps bank_mean 348.5 ps bank_spread 43.2 ps skew 23.0 ps
   boundary u_bank2 SS top_mean 325.7 ps top_spread 65.5 ps bank_mean 307.5 ps bank_spread 43.1 ps skew -18.3 ps
   boundary u_bank3 SS top_mean 325.5 ps top_spread 65.6 ps bank_mean 344.8 ps bank_spread 43.2 ps skew 19.2 ps

The shift misses are the removal of `rst_n` above, which the routed ECO's shift pass is for. The setup miss is again the decision leg from the hub to bank 3: `mch_data[130]` through a BUFx3 that drives 47 fF of wire from the spine over bank 2 to bank 3's pin, where the edge arrives with a slew of 450 to 530 ps, and on through the partition's input buffer (292 ps with the wire) to an SRAM's write data. The top's own timing of the same path on the same database, with the partition's timing view, reads +31.7 ps (global-route parasitics) and +34.5 ps (placement estimates). The view's setup and hold constraints are scalars (437.5 ps of setup at `mch_data[10]`), taken at the sharp edge of a port without a driving cell, and its input pins carry no transition limit, so at the top neither the slow edge nor its cost inside the partition is seen, and repair leaves the weak driver. A trial, not kept, gave each data input of the view a transition limit of 120 ps (written into the view after write_timing_model) and rebuilt the top from global placement (flow of 5d36257, 6 threads). Repair then fixed 252 and 95 slew misses instead of 225, the tree stage read -25.8 ps at SS instead of +12.0 (+30.0 ps after the global-route repairs, hold +14.2 ps at FF, no overflow), and the flat estimate on its global-route database (func only) read -52.3 ps at SS with a TNS of -12.9 ns (against -68.1 ps and -9.9 ns), the worst path now `scan_in[17]` into bank 0's scan chain, then bank 3's `lkp_line` to the hub (-34.5 ps) and bank 1's results to the L1 port (-34.2 ps); +123.3 ps at FF. The limit takes the hub-to-bank-3 leg out of the worst paths but leaves the crossings as a whole short, and the views' scalar constraints remain: a view characterized at the edge that the top delivers, or repeaters between the spine and bank 3 (the west column has no rows), are the choices still to weigh.

Detailed routing
----------------

The flow's detailed route on the dc9959e top (8 threads, up to 64 iterations), from the router's log:

::

   [INFO DRT-0199]   Number of violations = 55572.
   [INFO DRT-0267] cpu time = 07:49:49, elapsed time = 01:07:40, memory = 19830.12 (MB), peak = 22752.93 (MB)
   [INFO DRT-0199]   Number of violations = 18795.
   [INFO DRT-0267] cpu time = 08:40:16, elapsed time = 01:09:42, memory = 19881.88 (MB), peak = 23442.05 (MB)
   [INFO DRT-0199]   Number of violations = 17478.
   [INFO DRT-0267] cpu time = 05:39:59, elapsed time = 00:46:45, memory = 19516.25 (MB), peak = 23442.05 (MB)
   [INFO DRT-0199]   Number of violations = 2362.
   [INFO DRT-0267] cpu time = 03:28:04, elapsed time = 00:29:25, memory = 18754.41 (MB), peak = 23442.05 (MB)

The first two iterations took over an hour each, against 25 minutes for the whole route of a partition. The third removed only 1,317 of 18,795 violations, the fourth all but 2,362 of them. The next three left 687, 449 and 337 (9, 5 and 4 minutes), and the five after them 139, 85, 43, 33 and 33, about 5 minutes each. The router's report after its eleventh iteration (numbered 10) lists 33: 25 metal spacing, 4 end-of-line spacing, 2 end-of-line keep-out and 2 shorts, all but four of them on M5 and M4 between y = 213.64 and 213.84 um, along bank 3's pin edge (bank 3 starts at y = 213.84 um), where the wires from over bank 2 come down to its pins; bank 2's pin edge, in the same orientation, has none. The route runs to 64 iterations, and drt.tcl writes no database while a violation remains, so if these stay the stage ends without one; an ECO-style reroute of those nets, or a database written in any case, is the way on. Not looked into further. The route was still running when this was written; its end, the types and places of the violations (the router writes them only at its end and every tenth iteration) and the stages after it are not recorded here. The log has no pin without an access point. The global route left 10% of every layer's tracks in reserve (adjustment 0.1), a setting chosen when the window between the halves overflowed. A larger reserve might shorten the detailed route, but three global-route rounds at 0.3 on the same tree-stage database (probe, 3 threads, 8 minutes) overflowed by 1,587 units (M6 788, M4 435, M2 332), so the top holds its wires only at a small reserve. At 0.2 (4 threads, 2 min 37 s) three rounds left 92 units (M4 55, M6 28, M2 8), 77 of them around the victim-buffer macros (x = 160 to 180 um, y = 100 to 145 um) and 15 at the channel's foot, few enough that the flow's extra iterations may clear them; a route at 0.2 has not been run. Things that would give the detailed router room, none of them tried: wider pitches for the top's M5 and M6 straps over its rows (the M6 pair takes 12% of M6's tracks, and M6 carried most of the overflow at 0.3), and fewer cells in the spine's busiest parts.
