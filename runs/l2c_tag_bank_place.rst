Partition placement
===================

`make bank-timing` took `l2c_tag_bank` through synthesis, floorplan, power grid, timing-driven global placement, `repair_design` and detailed placement, and reported setup and hold at SS with ideal clocks and placement parasitics. The 5% derates and the SRAMs' extra 10% come from the SDC.

.. image:: l2c_tag_bank_place.png

Floorplan
---------

The core is 135.4 by 68.0 um inside a 2.16 um margin, so the die is 139.8 by 72.4 um. The starting utilization is 53.7%. We chose a core height of half the width rather than the plan's 0.54 because the cell area came out smaller than planned. At 0.54 the core would be 130 um wide, and the SRAM row needs 5 x 16.72 um plus three channels of at least 16.2 um (14 um of rows for the taps and a 1.08 um halo on each side), which is 132 um. With 0.5 the channels are 17.3 um.

The SRAMs stand flush with the south, west and east core edges in the order MY, R0, MY, R0, R0, so that the pins of the first two and of the next two face a shared channel and the state SRAM has its own. The 2.16 um margin puts the SRAM pins on M4 tracks (the least common multiple of the 0.27 um rows and the 0.048 um M4 pitch). An early run with the core flush to the die lost the VSS rail on the die edge between the SRAMs:

::

   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_2_Left_159/VSS at location (17.874um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The 360 north pins are spread over the north edge on M5 with `clk` and `rst_n` in the middle. The 33 `da_cmd_` pins sit on M4 at the south end of the east edge, in the margin beside the state SRAM, and leave it on M5.

Timing
------

.. list-table::
   :header-rows: 1

   * - run
     - port budgets
     - func WNS
     - func TNS
     - mbist WNS
     - hold WNS
     - SLVT
   * - first RTL
     - interim (450/300 ps in, 500/400 ps out)
     - +3.0 ps
     - 0
     - +3.0 ps
     - +18.6 ps
     - 2.3%
   * - first RTL
     - the specification's
     - -19.7 ps
     - -196.9 ps
     - -19.7 ps
     - +18.6 ps
     - 2.9%
   * - current RTL
     - the specification's
     - +14.7 ps
     - 0
     - +14.7 ps
     - +18.5 ps
     - 2.5%

The worst paths in both modes run from a tag SRAM's read data to the state SRAM's write data:

::

   g_sram[1].u_sram.u_macro/rd_out[6] (fakeram_256x64)   239.8  239.8
   _10776_/Y (XNOR2x2_ASAP7_75t_R)                         57.2  507.8
   _12088_/Y (AND3x1_ASAP7_75t_R)                         114.2  801.7
   g_sram[4].u_sram.u_macro/wd_in[51] (fakeram_256x64)      1.3 1016.3
   slack (MET)                                                     14.7

The path has 16 cells. The derated access takes 240 ps, the five-level tag compare about 270 ps, the hit and way select about 290 ps (with a fanout of 16 on one AND3 that drives a 168 ps slew) and the next state into the write data about 215 ps. Nine of the ten worst endpoints are state SRAM write-data bits, between 14.7 and 22.5 ps, and the tenth is the `da_cmd_valid` register at 15.2 ps. That meets the flow's target but not the specification's 40 ps margin for functional SRAM paths. The margin needs a shorter decide stage in the RTL or timing repair after the clock tree.

Not checked
-----------

- Clock tree, routing, hold at FF and extracted parasitics are not run yet, so hold is at ideal clocks only.
- `signoff run --early` on `5_dpl.odb` passed lock, placement (taps), exceptions and constrained. Its sdc check failed because no `[[timing.port]]` entry gives the partition's port budgets, driver and load. With entries for the specification's budgets added to a copy of the configuration, sdc passed too (SIGNOFF PARTIAL). We ran it from a copy of the tree, because the project's own run stops with SIGNOFF ERROR while both tb/pending and signoff/pending exist.
- Scan chains are not stitched. SE and SI of every scan flop are tied low, so the check script counts no chains yet.
