Top third pass: the ECO's whole reroute and a run of make signoff
===================================================================

The build folder was empty again at the start of this run. Both levels were rebuilt from it with the RTL of c4a9eca: the partition by `make bank-gds FLOW_THREADS=8` at 0dc5772, then everything else by `make signoff FLOW_THREADS=14` (sign-off runs at `-j 14`). The first `make signoff` started at 0dc5772. It was stopped in the top's ECO (see below) and started again at 39666da. That second run found every stage before the top's ECO up to date and made the rest.

Partition
---------

The partition's stages repeated the run before byte for byte: `6_cts.odb` a57f541d, and `8_1_eco.odb` e2868583, the same under the ECO scripts of 0dc5772, 2dd28fd and 39666da. The same file also came out of a single-thread run of the stage at 2dd28fd, in a scratch copy of the build. Figures from the `make signoff` run at 39666da (`build/signoff/steps`):

::

   PASS  bank-gds
   PASS  bank-abstract
   PASS  signoff l2c_tag_bank: SIGNOFF PASS      (28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults)
   PASS  bank-sram-paths                         (worst into the SRAMs 60.8 ps, out of them 60.8 ps, bar 40 ps)
   PASS  scan-shift-bank                         (8 chains, 231 shift cycles)

   figures: setup_slack_ns=0.060845 hold_slack_ns=0.011706 die_area_um2=10097 synth_cells=11261 power_mw=26.934

Top up to the detailed route
----------------------------

This was the same as the second pass, figure for figure:

- after the tree: +11.7 ps at SS and +14.1 ps at FF;
- on the fresh guides: -4.3 ps at SS and +10.2 ps at FF;
- the detailed route's violation series was `55173 18452 16931 2009 659 390 295 190 155 94 37 25 25 2 8 2 1 1 1 1 1`.

The detailed route took 1 h 05 min here, against 2 h 27 min in the second pass, with the same thread count and result. The one violation left is again the M5 spacing of `scan_out[40]` at (257.472, 145.835) um.

A probe of `8_drt.odb` traced where that violation comes from. The net's driver stands at (258.92, 145.76) um, just under the notch's south edge (y = 145.8 um). From there the wire runs west on M6 along y = 145.808 um and then north to the port, which is on the die's north edge at x = 105.4 um. The via down to the driver lands on M5 at the edge of the notch's obstruction.

ECO
---

The ECO of 0dc5772 repaired setup and hold in the repair mode:

- 246 setup endpoints were worked, 312 cells resized and 5 hold buffers added;
- 517 cells were added or changed in all, and the nets of those cells, 1,260 in all, lost their wires.

Its reroute then stopped with DRT-1231 in the router's first iteration. Each time, the stage destroyed the failing cell's own nets and ran again, and the next run failed at another cell:

::

   attempt 1   u_probe_queue.probe_line_vb_q[42]/SI
   attempt 2   u_match_hub.vb_line[12]/SE
   attempt 3   mshr_line[414]/SE

None of these cells had been touched by the ECO. The run was stopped during its fourth attempt.

From 39666da, an ECO that changes more than 100 cells destroys the wires of every signal net. The same happens once DRT-1231 has hit three cells. The router then routes again from the guides that the ECO's incremental global route kept. The detailed route from guides alone has not met DRT-1231 on either level.

From 2dd28fd, the nets named in the previous route's violation report also lose their wires. A report naming a net that the design lacks stops the stage; this was tried with `no_such_net`.

ECO results at 39666da (`reports/8_1_eco.rpt`; setup and hold are estimates on the routed pass before):

::

   mode repair   before: setup -72.8 ps SS, hold -3.1 ps FF    after: setup +10.3 ps SS, hold +5.0 ps FF
                 93 cells added; whole reroute of 65,057 nets, 1 h 04 min, peak 27.2 GB; 4 violations left
   mode shift    before: hold -29.8 ps SS, -30.5 ps FF          after: hold +24.8 ps SS, +5.3 ps FF
                 7 hold buffers; 21 nets of changed cells and the 6 nets of those violations rerouted, no DRT-1231; 2 violations left

The repair pass's whole reroute left four violations:

- two M5 shorts between neighbouring pins on the die's south edge, `da_cmd_data[114]` against `da_rdata[83]` and `da_cmd_data[121]` against `da_rdata[97]`, near x = 148 um;
- an M4 short between `net36623` and VSS;
- the spacing of `scan_out[40]`.

The shift pass rerouted those nets. Two violations are left in the routed database: the spacing of `scan_out[40]`, and the short between `da_cmd_data[114]` and `da_rdata[83]` at (148.03, 0.18) um.

Final stage (the top's own timing with the partition's views, extracted parasitics, flow of 39666da):

::

   func and mbist   setup -8.9 ps at SS (TNS -21.5 ps; u_bank0 to mch_data[18], [16] and [15])   +221.7 ps at FF
                    hold +24.8 ps at SS, +5.2 ps at FF
   shift            setup +775.4 ps at SS, hold +24.8 ps at SS and +5.2 ps at FF
   max slew         39 pins over the 320 ps limit at SS (worst 377.1 ps at wire31677/A)

Floorplan and scan
------------------

These are from `make top-check-floorplan` and `make scan-shift-top` in the same `make signoff` run:

- channels of 11.448 and 11.880 um (limit 12 um);
- bank orientations R0, MY, MX and MX;
- pin sides: north 183, south 261, east 278, west 302 and notch 2, with 0 misplaced;
- no signal net above M7;
- SLVT cells: 3,662 of 59,603 (6.1%);
- scan shift: 47 chains, 683 shift cycles, PASS.

Sign-off of the top
-------------------

`signoff run signoff/moray_l2c.toml -j 14 --out build/signoff/moray_l2c`, inside `make signoff` at 39666da, on the GDS above:

::

   SIGNOFF FAIL moray_l2c (not signed off): 22 passed; failed: routing, lvs, slack, clocks, levels;
   open: ir, electrical, record; not applicable: frozen, antenna, rebuilt, faults

   routing     rules/Metal_Spacing/M5: scan_out[40] at (257.532, 145.868) um
               rules/Short/M5 and shorts: da_cmd_data[114] and da_rdata[83] at (148.044, 0.228) um
   lvs         shorts: da_cmd_data[114] to da_rdata[83]
   slack       setup/func/SS and setup/mbist/SS: -8.9 ps, u_bank0/lkp_line[11] to mch_data[18]; 3 endpoints, 21.5 ps in all
   electrical  slew: 25 pins over 0.32 ns at SS (worst 0.377 ns at wire31677/A), 14 at TT, 17 at FF
   ir          drop/VSS 4.89% (34.2 mV at u_bank3, (70.2, 251.127) um), drop/VDD 5.07% (35.5 mV at u_bank0, (70.2, 37.617) um), limit 2%
   drc         PASS (180 of 900 windows; 91,274 markers in 20 rules that stock blocks break too, not judged)
   figures     synth_cells=59290 die_area_um2=85031 cell_area_um2=9072.3 wire_length_um=8.5943e+05 power_mw=139.29
               setup_slack_ns=-0.008932 hold_slack_ns=0.005594 timed_endpoints=55305

Three of the misses belonged to the first run, and this run found nothing failing under their pending rows:

- the removal of `rst_n` in shift;
- hclk's clock slew at TT;
- the partition's `levels` row.

Those rows are removed. In the same way, the M6 spacing at bank 0 from the first run's route is gone.

The static drop fell from 48.5% to about 5%. It now lies in the middle of bank 3 and of bank 0, each counted at the 26.93 mW of its own run. The path from the bumps to the banks' supply pins has not been analysed.

Flat timing
-----------

`make flat-timing` (both levels' final netlists and SPEF) was run inside the same `make signoff`:

::

   func and mbist  SS  setup -60.4 ps (TNS -58.75 ns), u_bank1/res_data[3] to u_l1_port.rsp_fifo_q[552]   hold +28.8 ps
                   FF  setup +209.8 ps   hold +2.6 ps
   shift           SS  setup +775.4 ps   hold +28.8 ps
                   FF  setup +957.9 ps   hold +2.6 ps
   boundary skew at SS, bank's port registers against the top's (mean): bank 0 +8.8, bank 1 +17.6, bank 2 -33.9, bank 3 -4.3 ps

With the partition's views, the top's own timing reads -8.9 ps, but flat timing reads -60.4 ps, over many more endpoints.

- The worst flat path starts at a register of bank 1. Bank 1's registers are clocked 17.6 ps after the top's port registers.
- The gap between the two figures has not been analysed in this run.
- Hold at FF is +2.6 ps flat, which leaves little margin.

`make signoff` summary (`build/signoff/steps/summary.txt`):

::

   PASS  bank-gds
   PASS  bank-abstract
   PASS  signoff l2c_tag_bank: SIGNOFF PASS
   PASS  bank-sram-paths
   PASS  scan-shift-bank
   PASS  top-gds
   PASS  top-check-floorplan
   PASS  scan-shift-top
   FAIL  signoff moray_l2c: SIGNOFF FAIL
   FAIL  flat-timing
   PASS  xcheck

The routed picture `runs/moray_l2c_route.png` is of this final database (`make top-route-image`, flow of 39666da).

Hand-off views
--------------

`make handoff FLOW_THREADS=4` (flow of 39666da) ran on this final database and wrote the following to `build/handoff`:

- the top's GDS (166 MB);
- the abstract with the L outline;
- Liberty at SS, TT and FF, each in a session of its own;
- both levels' netlists and slow-corner SPEF;
- the SDC of each of func, shift and mbist.

Pending rows
------------

After `signoff/pending` was rewritten, the groups with misses were run again on the same database (`signoff run signoff/moray_l2c.toml --only routing,lvs,slack,clocks,levels,ir,electrical -j 4 --out build/signoff/moray_l2c_pending`, at ba25d68). Every miss was matched by a row:

::

   OPEN  lvs          6 of 7 items passed
   OPEN  electrical   10 of 19 items passed
   OPEN  slack        64 of 66 items passed
   OPEN  routing      4 of 7 items passed
   OPEN  ir           0 of 2 items passed
   PASS  clocks       24 of 24 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PARTIAL moray_l2c (not signed off)

The whole run stays SIGNOFF FAIL on its own record (above). Until the top passes, it has no `record` row.
