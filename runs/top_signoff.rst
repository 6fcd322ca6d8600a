Top detailed route, ECO and first sign-off run
==============================================

The top `moray_l2c` was taken from its global route to GDS and signed off for the first time, with the RTL of c4a9eca and the partition of 58d43ea (its detailed route and ECO rerun with the flows of 9d04d2d to ec89ece came out byte for byte the same: `8_drt.odb` md5 321ba634..., `8_1_eco.odb` 8c8f7961...; its GDS did not, see GDS below). The top's stages from the power grid on ran at 14 threads (`make top-gds FLOW_THREADS=14`), since the detailed route was the only large job on the machine.

Straps short of the banks
-------------------------

The first detailed route (flow of dc9959e, runs/top_route.rst) kept about 30 violations along bank 3's pin edge. A probe listed the ends of the top's M5 straps on the power-grid database: under bank 3 they ended at y = 213.714 um, 0.126 um below its pin edge (213.84 um), and the wires that come down from over bank 2 to bank 3's pins met those ends. Under bank 2's pin edge they ended 0.247 um short, and there the route was clean.

Commit 9d04d2d puts a 1 um halo round each bank in the top's grid (`flow/top/pdn.tcl`). On the same floorplan (probe of the pdn stage) the M5 straps then end at y = 208.314 um under bank 3 (5.5 um short), 1.33 um short of bank 2 and 1.06 um short of bank 0, and the M1 and M2 rails still reach every bank's edge; both nets read "All shapes ... are connected". The same commit writes the routed database even when violations remain (the count is printed, and sign-off's drc judges), and caps the top's router at 20 iterations, since iterations 13 and 14 of the first route removed 2 of 33 at about 5 minutes each.

Global and detailed route
-------------------------

With the halo, placement and the tree came out as before (tree stage +12.0 ps at SS, +10.2 ps of hold at FF). The global route again needed two extra iterations and left no overflow (1,001,150 um). After its repairs: setup +29.0 ps at SS and +208.9 ps at FF, hold +34.5 ps at SS and +15.0 ps at FF, 64,738 cells.

The detailed route (20 iterations, 14 threads) took 2 h 45 min, with a peak of 26.2 GB. Violations after each iteration:

::

   55059 18593 17804 2807 836 480 282 137 83 47 15 7 6 6 2 2 1 1 1 1 1

The first three iterations took 40, 36 and 26 minutes, the next 16, 8 and 5, the rest between 35 s and 8 min. None of the remaining ones lies along bank 3's edge. The last, from the seventeenth iteration on, is one M6 spacing violation between the wire of `bank_cmd_data[28]` and bank 0's M6 at its east edge (x = 139.968 um, y = 7.87 um). 883,477 um of wire and 998,837 vias.

ECO
---

The ECO's first pass read -52.5 ps of setup at SS on 127 endpoints (the worst at the match hub's `mch_data[15]` register) from the routed database's extracted parasitics, 81.5 ps below the global-route estimate, and then stopped in repair_timing with RSZ-0074: the global route of a touched net (`_008546_`, from `mch_data[90]`'s register to a neighbour and a scan input) reached one of the two pins in a gcell. The guides in the routed database come from the global-route stage, whose repairs moved and added cells after its pin access, and the detailed router then chose its own access points. Trials, each on the routed database (none kept):

- a fresh `global_route` before the incremental session (commit afb0ce8): it routed no net, since every net has wires, and the repair stopped again with RSZ-0074 on the same net;
- placement estimates for the touched nets, set before the SPEF is read: EST-0104 (inconsistent parasitics state), with and without the incremental session;
- no estimate and no incremental session: the repair crashed (signal 11 in `grt::GlobalRouter::addDirtyNet`) on its first resize.

So the top's ECO stage now passes the routed database on unchanged (`top_ECO_BYPASS` in flow/top/top.mk, commit ec89ece), and the setup and hold misses of the routed top stay open. The likely cure is guides written from the global-route stage's final pin access (pin access and a global route again after its repairs); it costs a new detailed route and has not been tried.

Final stage
-----------

Fill, the final database and one SPEF a corner followed on the routed database (flow of ec89ece). The top's own timing with the partition's views, from the final stage's reports:

::

   mode func        setup slow -52.5 ps   tns slow -1200.0 ps   hold slow 28.7 ps
                    setup fast 190.6 ps   tns fast 0.0 ps       hold fast 9.4 ps
   mode shift       setup slow 927.9 ps   hold slow -52.0 ps
                    setup fast 1020.1 ps  hold fast -37.1 ps
   mode mbist       as func

Setup at SS lost 81.5 ps between the global-route estimate (+29.0 ps) and the extracted routed wires; the misses end at the match hub's decision registers (`mch_data`), which collect the four banks' lookup lines. The shift misses are the removal checks of `rst_n` at its reset synchronizer, which the ECO's shift hold pass was written for.

GDS
---

The first GDS placed the three mirrored banks off their places: KLayout's DEF reader put each at its DEF point without the shift that its orientation needs, because the partition's abstract LEF has FOREIGN but no ORIGIN statement (bank 2 over y = 57.24 to 129.6 um, bank 1 over x = 11.88 to 151.416 um). sign-off's lvs caught it (gds/cells: 6 cells differ). `flow/gds.py` now reads any LEF whose macros lack ORIGIN from a run-time copy with ORIGIN 0 0 (commit bacd04c), and the four banks stand at their places (bank 1 m90 at 290.952, 2.16 um; banks 2 and 3 m0 at 0.432, 201.96 and 0.432, 286.2 um). The same fault sat unseen in the partition's GDS: its two mirrored SRAMs (FN), black boxes without layout, stood one SRAM width west of their places, partly outside the partition's outline, and its sign-off did not flag them, since the cells have no layout. Made again with the new script, the partition's GDS has them at their places (m90 at 18.88 and 69.532 um). A GDS's md5 says nothing here, since the header carries the time it was written: two streams of the same partition read as identical layouts in KLayout's LayoutDiff and differ in md5. The top's GDS of bacd04c was streamed before that and still holds the old partition cell; the top's GDS stage does not list the partition's GDS among its inputs. `build/moray_l2c/final.gds` has 191 cells; the SRAM and register-file macros stay black boxes, since the platform ships no layout for them.

.. image:: moray_l2c_route.png
   :width: 320

The routed top (`make top-route-image`): M7 (pink) over the banks carries the west column's buses to the spine, M6 (blue) runs east-west in the spine.

Scan shift on the routed netlists
---------------------------------

`make scan-shift-top SCAN_TOP_DB=build/moray_l2c/final.odb SCAN_BANK_DB=build/l2c_tag_bank/final.odb`: 47 of 47 chains walked as listed (through the port and hold buffers) and shifted from the top's ports, 683 shift cycles, 148 s, PASS. The partition's routed netlist alone: 8 of 8, 231 cycles, PASS; with two SI nets swapped (the check's bad input), chains 0 and 1 fail both the walk and the shift.

Flat timing on the routed top
-----------------------------

`make flat-timing` on the final netlists and SPEF of both levels (the partition's in every bank), each mode and corner in a session of its own:

::

   func  SS setup WNS -110.0 ps TNS -57937.5 ps hold WNS 18.1 ps
   func  FF setup WNS  165.7 ps                 hold WNS  1.7 ps   PASS
   shift SS setup WNS  927.9 ps                 hold WNS -62.6 ps TNS -124.8 ps
   shift FF setup WNS 1020.1 ps                 hold WNS -44.6 ps TNS -88.8 ps
   mbist as func
   boundary skew at SS: bank 0 +4.0, bank 1 +18.5, bank 2 -40.9, bank 3 -24.4 ps

The worst setup path runs from bank 1's `lkp_line[7]` register to the hub's `mch_data[41]`: bank 1's register is clocked at 370.7 ps and the hub's at 293.8 ps, 77 ps apart, since the top's tree reaches bank 1's clock pin from a buffer that drives 56 fF over four loads, and the partition's first clock buffer takes 125 ps behind it, and the lookup line then crosses from bank 1's output buffer (52 fF) through two top buffers of 238 and 130 ps to the hub's compare. The top's own timing of the same paths, through the partition's views, reads -52.5 ps: the views carry the partition's insertion delay but not the slow edge on the top's long clock net. The worst hold inside a bank is +1.7 ps at FF, flat (u_bank1 `res_data[30]` to a replay entry's scan input); the partition's own sign-off run read +11.7 ps of hold at FF. The estimate on the global-route database read -68.1 ps (runs/top_route.rst).

Sign-off run
------------

`signoff run signoff/moray_l2c.toml -j 12 --out build/signoff/moray_l2c` on the GDS of bacd04c (signoff 1.6d, 50 minutes):

::

   PASS lock size placement design structure grid bench crossings equiv coverage rtl gatesim
        macros parasitics corners power mutants lvs exceptions constrained sdc drc goals
   N/A  rebuilt frozen antenna faults
   FAIL electrical  slew/MODE/SS: 273 pins over; worst place30056/Y 0.443 ns (at most 0.32)
                    slew/MODE/TT: 49 pins over; slew/MODE/FF: 52 pins over
   FAIL slack       setup/func/SS and setup/mbist/SS: -0.052511 ns, u_bank0/lkp_line[37] to
                    mch_data[15]; 62 of 17977 endpoints miss, by 1.2 ns in all
                    removal/shift/SS -0.062569, TT -0.052909, FF -0.044597 ns: rst_n to l1_wb_ready
   FAIL ir          drop/VSS: 48.531 % (at most 2), 340 mV at hold32638 (291.033, 75.33)
                    drop/VDD: 45.711 % (at most 2), 320 mV at hold35722 (0.513, 75.06)
   FAIL clocks      slew/MODE/TT: 128.47 ps (at most 60), u_ahb_regs.error_sync CLK; 37 of 8692 pins
   FAIL routing     rules/Metal_Spacing/M6: bank_cmd_data[28] and inst:u_bank0 at 139.994 7.888 um
   FAIL levels      l2c_tag_bank: no run of its own has judged this GDS
   ERROR record     runs/signoff.csv has no row for moray_l2c
   SIGNOFF FAIL moray_l2c (not signed off): 23 passed

figures: synth_cells=59290 die_area_um2=85031 core_area_um2=84716 cell_area_um2=9061.7 wire_length_um=8.8348e+05 power_mw=31.599 setup_slack_ns=-0.052511 hold_slack_ns=-0.062569 timed_endpoints=55305. The drc deck ran on 180 of the die's 900 windows, and 88,685 markers in 19 rules that stock blocks break too were not judged. lvs traced the GDS's metal and vias to the cells' pins (ASAP7 has no LVS deck), with the partitions traced to their pins only. Power and IR drop rest on the partition's and the register files' views and are estimates.

The first run, on the GDS of ec89ece, failed lvs (gds/cells) on the mirrored banks and was stopped; see GDS above.

Each miss stands in `signoff/pending`:

- routing: the one router violation, for the ECO's reroute.
- slack: setup at SS and the removal of `rst_n` in shift, both for the ECO, which cannot run yet.
- electrical: slew on the top's long wires, which no repair after global routing has seen; the ECO's repair would.
- clocks: the hclk side's clock slew at TT, not analysed yet.
- ir: the cells at the far ends of the rows just above banks 0 and 1 hang on their M1 and M2 rails alone, since the 1 um halo starts the M5 straps above those rows (VSS from y = 75.847 um, against 74.767 without the halo). A probe of the pdn stage with a 0.2 um halo started most VSS straps at 75.307 um and still ended the straps under bank 3 at 208.314 um, so a halo alone does not give both a clear pin edge and strapped rows; pdngen cuts a strap back to its last connection. Not yet solved.
- levels: the partition's own passing run had been written to another folder, so no run under build/signoff had judged its GDS. The partition was then run whole again into build/signoff/l2c_tag_bank, on its new GDS: SIGNOFF PASS, 28 checks passed, setup +60.8 ps at SS and hold +11.7 ps at FF as before; again the same at 3c3a864, after its GDS was streamed once more by that commit's script. The top has not been run again since, so this row stays until a top run reads that result.
- record: no top run with --record yet.

What was not done: no ECO, so no setup, hold or slew repair on the routed top; the top's sign-off was not run again after the pending list was written, so its verdict with that list (SIGNOFF OPEN expected) is not measured.
