Top placement and placed timing
===============================

The top was placed with the generic stages (`flow/gpl.tcl`, `flow/dpl.tcl`) and then repaired with `flow/top/repair.tcl`. Timing is at SS with 5% OCV, 10% on `fakeregfile_64x64` and on the partition's view, 30 ps setup uncertainty and ideal clocks. The partition enters through views written from its placed database before its clock tree, so every figure here is an estimate.

Cause
-----

After the generic placement at 16 MSHRs the functional mode missed by 305 ps and the mbist mode by 1,815 ps. The mbist path started at the BIST select register:

::

   bist_en$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   fanout 146   slew 1859.6   302.8
   _62557_/Y (NOR2x1_ASAP7_75t_R)               fanout 128   slew 1354.2  2339.8
   u_victim_buffer.u_data_lo.u_macro/wdata_in[16]              -2143.1 slack (VIOLATED)

The generic stages read only the functional constraints, where case analysis holds that register. Its net was therefore constant to `repair_design` and was never buffered. The functional misses were plain logic depth (the router's request register behind its class credits, 20 levels) with no setup repair in the generic stages.

Fix
---

`flow/top/repair.tcl` runs after `top-place` under the mbist constraints, which leave the select free and time every functional path too. It runs `repair_design`, then `repair_timing -setup -setup_margin 10` with a legalization after it. At 24 MSHRs one round of setup repair stopped at -197 ps with `RSZ-0062` (unable to repair all setup violations), and a second round from the legalized placement went on to the figure below.

.. list-table::
   :header-rows: 1

   * - MSHRs
     - database
     - func WNS (ps)
     - func TNS (ns)
     - mbist WNS (ps)
     - mbist TNS (ns)
     - SLVT
   * - 16
     - `5_dpl.odb` (generic stages)
     - -305.4
     - -430.9
     - -1814.5
     - -682.9
     - 5.8%
   * - 16
     - `5_repair.odb`, one round
     - -24.4
     - -1.03
     - -24.4
     - -1.03
     - 8.3%
   * - 24
     - `5_dpl.odb` (generic stages)
     - -537.8
     - -705.5
     - -3028.9
     - -1123.4
     - 6.8%
   * - 24
     - `5_repair.odb`, one round
     - -192.9
     - -203.2
     - -192.9
     - -203.2
     - 8.8%
   * - 24
     - `5_repair.odb`, two rounds
     - -82.0
     - -79.9
     - -82.0
     - -79.9
     - 10.3%
   * - 24
     - `5_repair.odb`, two rounds, RTL of cdeaed2
     - +12.9
     - 0
     - +12.9
     - 0
     - 6.3%
   * - 24
     - `5_repair.odb`, two rounds, victim macros on the site grid
     - +14.1
     - 0
     - +14.1
     - 0
     - 6.4%

At 24 MSHRs the worst paths run from the router's acknowledgement credit register (`u_bank_router.ack_credit_q[1]`) into the probe queue's entry registers (`probe_id_q`, `probe_addr_q`). The repair log ends with 1,770 failing endpoints. This missed the target of about -55 ps by 27 ps. SRAM inputs had 7.4 ps of slack, and hold at ideal clocks showed 17.7 ps. `report_design_area` gave 49,521 um2 and 58%, macros included.

Commit cdeaed2 moved the ha_dn pop decision, the probe queue's acknowledgement and entry writes, and the L1 response expansion off those paths (a registered head stage, one-hot pointers and grants, and a two-entry buffer in front of the `l1_rsp` pin register). The same make chain (`make top-repair-timing`, four threads, partition views from its stitched placed database) then placed the top at +12.9 ps in func and mbist with no failing endpoint. The worst paths now run inside the probe queue (`bi_valid_q` to `order_q`, and the acknowledgement source into `stage_a_data_q`) and from the MSHR busy bits into `ha_req_data`, each at +12.9 to +16 ps. SRAM inputs have 16.3 ps, hold at ideal clocks 17.8 ps, and `report_design_area` gives 49,585 um2 at 59%. The placed top has 60,314 standard cells, and with four partitions of 11,237 the slice has 105,262 placed cells.

::

   wns 12.9 ps
   tns 0.0 ps
   hold wns 17.8 ps
   sram input wns 16.3 ps
   cells SLVT 3801 (6.3%)

Open
----

- The partition's views now come from its stitched database, so its `scan_out` pins have arcs and the global-placement constraint check passes.
- The partition's view carries a clock tree path of up to 361 ps, the delay of its clock gates into unbuffered nets before its own tree.
- `signoff run --early` on `5_repair.odb` (MSHR 16) passed lock, placement, constrained and exceptions, and failed sdc. The scan ports carry delays in func and mbist (40% of the period, as in shift), and no `[[timing.port]]` entry gives them a budget in those modes.
- No clock tree, routing or extraction has been run, and the shift mode was not timed after placement.

Victim-buffer macros on the site grid
-------------------------------------

`make top-check-floorplan` (`scripts/check_floorplan_top.py`) found `u_victim_buffer.u_data_lo.u_macro` 0.044 um off the site grid, because the macro is 8.36 um wide, not a whole number of 0.054 um sites, and the second macro was placed at the first one's edge plus a gap. `flow/top/floorplan.py` now starts each victim macro on the next site. The same chain (`make top-repair-timing`, four threads) then gave:

::

   wns 14.1 ps
   tns 0.0 ps
   hold wns 17.8 ps
   cells SLVT 3871 (6.4%)
   channels: middle channel (banks 0 and 1) 11.016 um, channel between banks 2 and 3 11.880 um (limit 12.0 um)
   orientations: u_bank0 R0, u_bank1 MY, u_bank2 MX, u_bank3 MX, u_victim_buffer.u_data_hi.u_macro R0, u_victim_buffer.u_data_lo.u_macro R0
   notch: 0 rows, 0 instances
   pin sides: north 183, south 261, east 278, west 302, notch 2, 0 misplaced
   routing layers: signal up to M7, 0 nets above
   check_floorplan_top: 0 failures

The top has 60,249 placed standard cells, so the slice has 4 x 11,237 + 60,249 = 105,197. `make top-check-floorplan-bad` lowers the channel limit to 10 um and sees both channels fail.
