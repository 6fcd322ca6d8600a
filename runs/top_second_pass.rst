Top second pass: rows, bumps, hclk leaves and a running ECO
===========================================================

The top `moray_l2c` was taken again from its floorplan to GDS with the RTL of c4a9eca and the partition as before (its stages rerun with the flows of cac33c1 to 93df0a8 came out byte for byte the same: `6_cts.odb` a57f541d, `7_grt.odb` f011c2ad, `8_drt.odb` 321ba634, `8_1_eco.odb` 8c8f7961). Every top stage ran at 14 threads (`make top-gds FLOW_THREADS=14`). The changes answer the first sign-off run's misses (runs/top_signoff.rst).

Rows beside the banks' pin edges
--------------------------------

The first run's static drop of 48.5% (VSS) and 45.7% (VDD) sat at the ends of the four rows just above banks 0 and 1: the grid's 1 um halo keeps the M5 straps clear of each bank's pin edge, so those rows had no strap across them over a bank's width. The rows just below bank 2 read 44 to 49 mV for the same reason. The floorplan now leaves five rows empty along a bank's pin edge instead of one (commit 7db92dc). On the new power-grid database the straps start on the first kept rails:

::

   above banks 0 and 1   VSS from 75.847 um (rail 75.87)   VDD from 76.117 um (rail 76.14)
   below bank 2          VSS to 128.273 um (rail 128.25)   VDD to 128.003 um (rail 127.98)

The next worst drop of the first run, 26 mV on VSS (3.7%), lay in the pocket under the notch, 40 um from its nearest VSS bump, because the bumps on the notch's south edge were dropped. `scripts/bump_points.py` now moves them south, which adds VSS bumps at x = 183.87 and 270.27 um and a VDD bump at 229.07 um (20 bumps a net).

hclk leaves
-----------

hclk has 44 registers, spread over the spine and the strip south of bank 0. The tree builder stops splitting a region at 15 sinks, so its four leaves spanned 125 to 173 um, and 37 clock pins read up to 128.5 ps of slew at TT (limit 60). With `cts_leaf_span 90` (commit cac33c1) a wider leaf gets a buffer for each 40 um square of its clock pins. A trial on the first run's placement split the four hclk leaves and no clk net, and the worst clock pin slew at SS on placement estimates was 50.4 ps. In this run:

::

   leaf clknet_2_1_0_hclk: 15 sinks over 135.1 um, 1 buffers
   leaf clknet_2_0_0_hclk: 11 sinks over 181.4 um, 2 buffers
   leaf clknet_2_3_0_hclk: 8 sinks over 197.6 um, 3 buffers
   leaf clknet_2_2_0_hclk: 10 sinks over 141.1 um, 3 buffers

Global and detailed route
-------------------------

Tree stage: setup +11.7 ps at SS, hold +14.1 ps at FF. The global route left no overflow (976,322 um), and after its repairs the stage routed once more from scratch on the repaired placement (`route_fresh_guides`, commit 25d52a8): again no overflow, 977,636 um, 66,236 nets. On those guides: setup -4.3 ps at SS (TNS -4.3 ps), hold +10.2 ps at FF. The first run read +29.0 ps after the incremental route of its repairs.

The detailed route took 2 h 27 min (peak 25.6 GB). Violations after each of its 20 iterations:

::

   55173 18452 16931 2009 659 390 295 190 155 94 37 25 25 2 8 2 1 1 1 1 1

The one left is an M5 spacing between the wire of `scan_out[40]` and the notch's routing obstruction at (257.47, 145.84) um, where the pin sits on the notch's south edge. 986,269 vias.

ECO
---

The first run's ECO stopped with RSZ-0074. With `repair_design` ahead of `repair_timing` (commit 25d52a8), a trial on the first run's routed database repaired 161 slew violations and took setup from -52.5 to +10.2 ps on estimates; the net that had stopped it drew only RSZ-0075 warnings. A trial of the shift hold pass on the same database put four hold buffers on `rst_n`, and the removal slack at its synchronizer went from -52.0 to +42.4 ps at SS on estimates.

On the new route, the repair mode fixed 144 slew violations (88 buffers, 43 resized cells) and took setup at SS from -69.4 to +10.3 ps on estimates (312 more cells resized), with hold at +5.1 ps. Its reroute of 1,260 nets stopped 8 minutes in with DRT-1231: the SI pin of `u_probe_queue.probe_line_vb_q[42]`, a flop the ECO had not touched, had lost its access point. The reroute now destroys the wires of that cell's nets too and runs again (commit 93df0a8).

The run ended there: the machine's build folder was lost with the ECO's second attempt unfinished, and no top database of this pass is left. Destroying the wires of the cell's own nets cannot bring its pin access back, since the access point is lost to a new neighbour, so the retry now pads the cell by one site on each side, legalizes it inside an incremental global route, and reroutes the nets of every cell that moved (commit 59d80d1). With a DRT-1231 injected after the partition's ECO route (a copy of the stage script, on the partition's routed database, 4 threads), at a flop with free sites on both sides already, no cell moved and the route ended with 0 violations; the stage's message then counted the padded cell as moved, which it was not. Injected again (3 threads, the stage script of the following commit) at a flop with neighbours abutting on both sides (`u_queue.g_class[1].entry_q[1][34]`), the retry moved 2 cells, rerouted 8 nets and the route ended with 0 violations. Without an injection the partition's ECO database is the same, byte for byte (`8_1_eco.odb` e2868583). On the top's rebuild (14 threads) the detailed route again left 1 violation after 20 iterations, and the ECO's repair again fixed 144 slew violations (88 buffers, 43 resized); its reroute met DRT-1231 at the same flop, and the retry of 59d80d1 stopped the session with `map::at` right after it had read the copy of the partition's abstract for its global route: the macro obstructions' swap of the banks' master, which runs clean before any detailed route, stops the session once the router has run in it. The retry now keeps the banks' real masters for its guides. That change has not yet run on the top: a test session that routes the top once and then takes the retry's steps was still in its first routing iteration when this record was written. In that test the router, run again on the top's unchanged routed database (after one round of the obstruction swap and an incremental global route with no change, 6 threads), stopped with the same DRT-1231 at the same flop. So the lost access point does not come from a new neighbour placed by the ECO: the pin has one in the detailed route's own session but none when a later session runs the router on the saved database, and padding the cell may not cure it. The cause is open.

Rebuild from an empty build folder
----------------------------------

Both levels were built again from an empty build folder at 93df0a8 (partition at 8 threads, top at 14). The partition's figures came out the same as before (func: setup +60.8 ps at SS, hold +11.7 ps at FF; shift hold +12.2 ps at FF; 0 router violations after its ECO, which added 3 cells; `6_cts.odb` a57f541d again, while `7_grt.odb` and the databases after it differ byte for byte from the earlier build with the same timing), and `signoff run signoff/l2c_tag_bank.toml --record -j 4` on its GDS read SIGNOFF PASS, 27 checks passed. The top repeated this pass's figures exactly: starting utilization 57.3%, the same four hclk leaves split, tree stage +11.7 ps at SS and +14.1 ps at FF, global route 976,322 um and 977,636 um after the fresh route with no overflow, setup -4.3 ps at SS and hold +10.2 ps at FF on those guides, and the detailed route's violations after its first ten iterations were the same series (94 after the tenth). The detailed route, ECO, GDS and the top's sign-off of this rebuild had not finished when this record was written.
