Top fourth pass: the static drop, the gap between flat timing and the views, and the edge rows
=================================================================================================

This pass analysed the four groups of misses that the third pass (runs/top_third_pass.rst) left on the top, changed the flow for each, and rebuilt the top from synthesis with the RTL of c4a9eca. The partition is unchanged: its rebuild at 414fe02 gave the same `8_1_eco.odb` (e2868583) and `final.odb` (fa1a3ff3) as before.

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
