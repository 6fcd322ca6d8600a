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
