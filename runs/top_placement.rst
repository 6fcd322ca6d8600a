Top placement and placed timing
===============================

The top was placed with the generic stages (`flow/gpl.tcl`, `flow/dpl.tcl`) and then repaired with `flow/top/repair.tcl`. Timing is at SS with 5% OCV, 10% on `fakeregfile_64x64` and on the partition's view, 30 ps setup uncertainty and ideal clocks. The partition enters through views written from its placed database before its clock tree, so every figure here is an estimate.

Cause
-----

After the generic placement the functional mode missed by 305 ps and the mbist mode by 1,815 ps. The mbist path started at the BIST select register:

::

   bist_en$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   fanout 146   slew 1859.6   302.8
   _62557_/Y (NOR2x1_ASAP7_75t_R)               fanout 128   slew 1354.2  2339.8
   u_victim_buffer.u_data_lo.u_macro/wdata_in[16]              -2143.1 slack (VIOLATED)

The generic stages read only the functional constraints, where case analysis holds that register. Its net was therefore constant to `repair_design` and was never buffered. The functional misses were plain logic depth (the router's request register behind its class credits, 20 levels) with no setup repair in the generic stages.

Fix
---

`flow/top/repair.tcl` runs after `top-place` under the mbist constraints, which leave the select free and time every functional path too. It runs `repair_design`, `repair_timing -setup -setup_margin 10` and a second legalization.

.. list-table::
   :header-rows: 1

   * - database
     - func WNS (ps)
     - func TNS (ns)
     - mbist WNS (ps)
     - mbist TNS (ns)
     - SLVT
   * - `5_dpl.odb` (generic stages)
     - -305.4
     - -430.9
     - -1814.5
     - -682.9
     - 5.8%
   * - `5_repair.odb`
     - -24.4
     - -1.03
     - -24.4
     - -1.03
     - 8.3%

The worst remaining path runs inside the probe queue (`u_probe_queue.bi_valid_q[1]` to `bi_line_q[635]`). SRAM inputs have 6.7 ps of slack. Hold at ideal clocks shows 17.7 ps. `report_design_area` gives 48,584 um2 and 57%, macros included.

Open
----

- The global-placement constraint check fails on `scan_out[9]` to `scan_out[40]`. They are driven by the partition's `scan_out` pins, which have no arc in its view until its chains are stitched.
- The floorplan stage was run by hand with `flow/top/pins.py` in place of the generic pin script, which cannot place the notch pins or keep the north and east pins off the notch and the banks.
- The synthesized netlist dates from before the top's design description listed the partition's RTL. The generic synthesis now elaborates the partition instead of reading it as a black box.
- No clock tree, routing or extraction has been run, and the shift mode was not timed after placement.
