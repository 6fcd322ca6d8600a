Run records
===========

Each run that decided something has a record beside this table. Figures are worst setup slack (WNS), total negative slack (TNS) and worst hold slack at SS with 5% OCV, 10% on the typical-only macros and 30 ps setup uncertainty, unless the row says otherwise. Figures of the top rest on the partition's abstract and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - partition
     - 0eac061
     - synthesis
     -
     -
     -
     -
     -
     - 11,341 cells, 1,441 um2
     - first_synthesis.rst
   * - first synthesis
     - top, 16 MSHRs
     - 0eac061
     - synthesis
     -
     -
     -
     -
     -
     - 52,007 cells (57,666 at 24)
     - first_synthesis_top.rst
   * - partition placed
     - partition
     - 0eac061
     - detailed placement
     - +14.7 func and mbist
     - 0
     - +18.5 (ideal clocks)
     -
     -
     - die 139.75 x 72.36 um, 53.7% start
     - l2c_tag_bank_place.rst
   * - top placed, 16 MSHRs
     - top
     - 0eac061
     - placement and one repair round
     - -24.4 func and mbist (estimate)
     - -1.03
     - +17.7 (ideal clocks)
     -
     -
     - die 291.6 um square, notch 145.8 um
     - top_placement.rst
   * - top placed, 24 MSHRs
     - top
     - 6c2c308
     - placement and two repair rounds
     - -82.0 func and mbist (estimate)
     - -79.9
     -
     -
     -
     - 10.3% SLVT
     - top_placement.rst
   * - top placed, 24 MSHRs
     - top
     - cdeaed2
     - placement and two repair rounds
     - +12.9 func and mbist (estimate)
     - 0
     - +17.8 (ideal clocks)
     -
     -
     - 60,314 cells, 49,585 um2, 59%, 6.3% SLVT
     - top_placement.rst
   * - top placed, victim macros on grid
     - top
     - 18de0c7
     - placement and two repair rounds
     - +14.1 func and mbist (estimate)
     - 0
     - +17.8 (ideal clocks)
     -
     -
     - 60,249 cells, 6.4% SLVT
     - top_placement.rst
   * - partition routed, first sign-off
     - partition
     - 6206756 (flow of fc201d0)
     - routed, GDS, whole sign-off
     - +50.1 SS, +277.7 FF
     - 0
     - +4.4 (FF)
     - 0
     - 0 (10,214 stock markers)
     - 12,274 cells, 56.7%
     - l2c_tag_bank_route.rst
   * - partition routed, third run
     - partition
     - c4a9eca (flow of 6e843b2)
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +60.8 SS, +262.8 FF
     - 0
     - +11.7 (FF)
     - 0
     - 0 (10,046 stock markers)
     - 12,121 cells, 56.6%, die 139.536 x 72.36 um
     - l2c_tag_bank_route.rst
   * - top tree and global route
     - top
     - c4a9eca (flow of 98e85c8)
     - clock tree, global route stopped
     - -33.9 SS after the tree
     - -0.16
     - +13.6 (FF)
     - 249,845 at a 0.1 adjustment
     -
     - 68,863 cells after the tree
     - top_route.rst
   * - top, second floorplan
     - top
     - c4a9eca (flow of fa9b652)
     - clock tree, global route stopped
     - +10.4 SS after the tree
     - 0
     - +14.7 (FF)
     - 72,304 at a 0.1 adjustment after three rounds
     -
     - 59,935 cells placed, 65,279 after the tree
     - top_route.rst
   * - top, taller spine
     - top
     - c4a9eca (flow of 27c9d4d before the victim-buffer move)
     - clock tree, three global-route rounds
     - -41.9 SS after the tree
     - -0.60
     - +14.0 (FF)
     - 52,079 at a 0.1 adjustment after three rounds, nearly all over banks 2 and 3
     -
     - 63,684 cells after the tree
     - top_route.rst
   * - top, M7 open over the banks
     - top
     - c4a9eca (flow of 90740b4)
     - clock tree, global route
     - -16.0 SS after the tree
     - -0.08
     - +14.6 (FF)
     - 18,427 at a 0.25 adjustment after three rounds; the flow's route at 0.1 was cut off in its extra iterations
     -
     - 60,265 cells placed, 64,100 after the tree
     - top_route.rst
   * - partition rebuilt
     - partition
     - 58d43ea
     - GDS, whole sign-off
     - +60.8 (func SS)
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 12,121 cells
     - l2c_tag_bank_route.rst (same database, rebuilt from an empty build folder)
   * - top, routability-driven placement
     - top
     - a13a879
     - clock tree, global route stopped
     - -84.0 SS after the tree
     - not read
     - +14.9 (FF)
     - not read (2,963 nets across the window after placement)
     -
     -
     - top_route.rst
   * - top, placed as is
     - top
     - a13a879 with the routability option off (8 threads)
     - clock tree, global route stopped after 38 extra iterations
     - -16.0 SS after the tree
     - not read
     - +14.6 (FF)
     - 1,942 at a 0.1 adjustment after three rounds (2,541 nets across the window)
     -
     - 64,100 cells after the tree
     - top_route.rst
   * - top, units held in placement
     - top
     - 58d43ea (8 threads)
     - clock tree, global route
     - -4.2 SS after the tree
     - not read
     - +14.2 (FF)
     - 619 at a 0.1 adjustment after three rounds (1,945 nets across the window after placement); the flow's route stopped at 49 after 50 extra iterations (GRT-0116)
     -
     - 60,112 cells placed, 65,195 after the tree
     - top_route.rst
   * - top, channel foot only (trial)
     - top
     - 58d43ea with a channel blockage and density 0.65 (8 threads)
     - clock tree, three global-route rounds
     - +19.3 SS after the tree
     - not read
     - +14.6 (FF)
     - 1,586 at a 0.1 adjustment after three rounds, at the channel's foot
     -
     -
     - top_route.rst
   * - top, pins within the middle channel, rows only at its foot
     - top
     - dc9959e (8 threads)
     - global route; detailed route running (33 violations after twelve iterations, along bank 3's pin edge)
     - +12.0 SS after the tree, +30.5 SS after the global-route repairs
     - 0
     - +10.2 (FF) after the tree, +14.7 (FF) after global routing
     - 0 after two extra iterations (0 after three rounds on the placed database)
     - 33 router violations after twelve iterations, still running
     - 59,809 cells placed, 64,132 after the tree, 64,736 after global routing
     - top_route.rst
   * - top, 120 ps input transition limit in the partition's views (trial)
     - top
     - 5d36257 with the limit written into the views (6 threads)
     - global route
     - -25.8 SS after the tree, +30.0 SS after the global-route repairs; flat estimate -52.3 (func SS)
     - 0
     - +14.2 (FF)
     - 0
     -
     -
     - top_route.rst
   * - top, straps short of the banks, first routed top and its first sign-off run
     - top
     - 9d04d2d to the route, ec89ece for the ECO (passed on) and final stage, bacd04c for the GDS; 14 threads
     - sign-off (SIGNOFF FAIL)
     - -52.5 SS (top with views), -110.0 SS flat
     - -1.2 (top with views), -57.9 flat
     - +9.4 (FF); shift removal -62.6 (SS)
     - 0
     - 1 router violation; sign-off drc PASS
     - 64,738 cells after global routing; 9,061.7 um2 of cells, die 291.6 um square (85,031 um2)
     - top_signoff.rst
   * - top, rows and bumps by the banks and notch, split hclk leaves, fresh guides, ECO with repair_design
     - top
     - 7db92dc to 93df0a8 (14 threads); rebuilt from an empty build folder at 93df0a8
     - ECO (reroute stopped with DRT-1231); the rebuild through global routing
     - +11.7 SS after the tree, -4.3 SS on the fresh guides, +10.3 SS after the ECO's repair (estimate)
     - -0.004 on the fresh guides
     - +14.1 (FF) after the tree, +10.2 (FF) on the fresh guides
     - 0 (976,322 um; 977,636 um after the fresh route)
     - 1 router violation after 20 iterations
     - die 291.6 um square, 57.3% starting utilization
     - top_second_pass.rst
   * - top, ECO with a whole reroute, make signoff from an empty build folder
     - top
     - 0dc5772 (through the detailed route), 39666da (ECO to sign-off); 14 threads
     - sign-off (SIGNOFF FAIL); flat timing
     - -8.9 SS (top with views), -60.4 SS flat
     - -0.022 (top with views), -58.75 flat
     - +5.2 (FF) with views, +2.6 (FF) flat
     - 0
     - 2 router violations (one short, also in lvs); sign-off drc PASS
     - 59,290 cells synthesized, 9,072.3 um2 of cells, die 291.6 um square (85,031 um2)
     - top_third_pass.rst
   * - top, denser grid, edge rows, the banks' derate in repair; ECO stopped in its refine pass
     - top
     - 6507661 to the ECO (14 threads); the first ECO pass's database through fill and GDS in a scratch clone of 70936e6, the same flow
     - partial sign-off (ir, slack, electrical, routing, clocks, lvs); flat timing
     - +2.7 SS (top with views), -28.1 SS flat
     - 0.0 (top with views), -0.252 flat
     - -10.9 (FF) with views and flat; shift removal -73.8 (SS), its pass not run
     - 0 (M7 at 7.9%)
     - 9 after the detailed route, 16 after the ECO's whole reroute (3 shorts, also in lvs)
     - 59,296 cells synthesized, die 291.6 um square; static drop VDD 1.57%, VSS 1.18% (limit 2%)
     - top_fourth_pass.rst
   * - top, ECO's refine and shift passes finished, make signoff in a clean clone
     - both
     - 6507661 (first ECO pass), a857ef7 (refine, shift, fill to sign-off); 14 threads
     - sign-off (partition SIGNOFF PASS, top SIGNOFF FAIL); flat timing
     - +11.0 SS (top with views), -28.8 SS flat
     - 0.0 (top with views), -0.266 flat
     - +5.2 (FF) with views, +3.9 (FF) flat
     - 0 (M7 at 7.9%)
     - 1 (M3 spacing to a VSS via-stack pad); sign-off drc PASS, lvs clean
     - 59,290 cells synthesized, die 291.6 um square (85,031 um2); static drop VDD 1.64%, VSS 1.28%
     - top_fourth_pass.rst
   * - top, route fix in the fill stage, make signoff in a clean clone
     - both
     - cd4723a (fill to sign-off, other stages as above); 14 threads
     - sign-off (partition SIGNOFF PASS, top SIGNOFF OPEN: slew and record); flat timing
     - +10.8 SS (top with views), -29.0 SS flat
     - 0.0 (top with views), -0.271 flat
     - +5.2 (FF) with views, +3.9 (FF) flat
     - 0 (M7 at 7.9%)
     - 0; sign-off routing, drc and lvs PASS
     - as above; picture moray_l2c_route_cd4723a.png
     - top_fourth_pass.rst
   * - top, slew fix after the ECO, run 1 (bounds 150 ps, margin 20%, no timing repair); not adopted
     - top
     - uncommitted forerunner of be2c1de's slew_fix.tcl (no repair_timing, bounds 150 ps, margin 20%), fill from its database; ECO databases of a857ef7; 14 threads
     - final stage; flat timing
     - -37.3 SS (top with views), -55.3 SS flat
     - -0.037 (top with views), -1.006 flat
     - +5.1 (FF) with views, +3.8 (FF) flat
     - not read
     - 0 after its reroute
     - not read (32 slew pins in the final stage's report)
     - top_fourth_pass.rst
   * - top, slew fix after the ECO, run 2 (bounds 250 ps, margin 30%, repair_timing); not adopted
     - top
     - slew_fix.tcl and slew_limits.tcl of be2c1de, fill from 9_0_slew as make top-final FLOW_SLEW_FIX=1 does; 14 threads
     - final stage; flat timing
     - -2.8 SS (top with views), -32.7 SS flat
     - -0.003 (top with views), -0.855 flat
     - +4.1 (FF) with views, +3.8 (FF) flat
     - not read
     - 0 after its reroute
     - not read (29 slew pins in the final stage's report)
     - top_fourth_pass.rst
   * - top, targeted slew fix, run 3 (split bound 40 ps); its form adopted in the chain, the bound lowered to 15 ps for run 4
     - top
     - 58c8e63 with split_min_slack 40 (committed value 15), fill from 9_0_slew; ECO databases of a857ef7; 14 threads
     - final stage; flat timing
     - +10.8 SS (top with views), +7.0 SS flat
     - 0.0 (top with views), 0.0 flat
     - +4.4 (FF) with views, +3.9 (FF) flat
     - not read
     - 0 after its reroute of 193 nets
     - 83 cells changed; 39 slew pins in the final stage's report, all loads of four unsplit nets
     - top_fourth_pass.rst
   * - top, targeted slew fix, run 4 (split bound 15 ps), on the rebuilt build folder, and make signoff
     - top
     - 1c93f36 (flow of 58c8e63), 14 threads
     - GDS; sign-off; flat timing
     - +10.5 SS (sign-off), +7.0 SS flat
     - 0.0 (sign-off), 0.0 flat
     - +4.4 (FF) sign-off, +3.9 (FF) flat
     - 0
     - 0 (routing, drc, lvs pass)
     - 106 cells changed; SIGNOFF OPEN, 28 groups pass: 1 slew pin at SS (none at TT, FF) and the record row
     - top_fourth_pass.rst
   * - top, slew fix with its check pass (run 5), --record at 5858c4b, then make signoff at ce60072
     - top
     - flow of a8df1dd, 14 threads; sign-off at ce60072
     - GDS; sign-off; flat timing
     - +10.5 SS (sign-off), +7.3 SS flat
     - 0.0 (sign-off), 0.0 flat
     - +4.4 (FF) sign-off, +3.9 (FF) flat
     - 0
     - 0 (routing, drc, lvs pass)
     - check pass: 2 drivers upsized, 0 slew pins; SIGNOFF PASS at both levels, 30 groups at the top, every own check passing
     - top_fourth_pass.rst
   * - partition, RTL after the mends (hold, grant's way), stacked macro derates
     - partition
     - 2f0aeb0, 8 threads
     - GDS; sign-off
     - +54.1
     - 0.0
     - +9.9 (FF)
     - 0
     - 0 violations
     - 10,136 um2 (outline from the cell area); SIGNOFF FAIL, 25 groups pass: constant outputs, IR 1.005% on VSS, outline goal, record
     - sram_paths_and_mends.rst
   * - top of c4a9eca's RTL, rebuilt to compare
     - top
     - 27ca102, 8 threads
     - global route
     - -37.4
     - -0.04
     - -5.3 (FF)
     - 0
     -
     - flat SRAM check on its placement (ideal clocks): 6 of 22 macros under 40 ps, worst -4.2 ps
     - sram_paths_and_mends.rst
   * - top, RTL of 2f0aeb0, repair check derates
     - top
     - 0c6a234, 14 threads
     - global route
     - -6.6 (repair session)
     - -0.01
     - -6.8 (FF)
     - 0
     -
     - 949,405 um of wire; flat SRAM check on this database 53.6 ps, PASS (estimate)
     - sram_paths_and_mends.rst
   * - partition, outline fixed at RTL freeze, M5 straps 0.216 um
     - partition
     - 47f65fc, 14 threads
     - GDS; sign-off
     - +45.8
     - 0.0
     - +4.3 (FF)
     - 0
     - 0 violations
     - 10,097 um2 at 54.1%; SIGNOFF PASS, 28 groups, IR 0.85% and 0.84%, SRAM paths 56.0 ps
     - sram_paths_and_mends.rst
   * - top, RTL of a9e68cb, partition of 47f65fc
     - top
     - 47f65fc, 8 threads
     - global route
     - -7.0 (repair session)
     - -0.01
     - -0.8 (FF)
     - 0
     -
     - 944,647 um of wire; die back to the 291.6 um square
     - sram_paths_and_mends.rst
   * - partition, sign-off again on the database of 47f65fc
     - partition
     - 8e3a4de, signoff -j 2
     - sign-off
     - +45.8
     - 0.0
     - +4.3 (FF)
     - 0
     - 0 violations
     - SIGNOFF PASS, 29 groups; SRAM paths 56.0 ps; scan shift 8 of 8 chains
     - sram_paths_and_mends.rst
   * - top, RTL of a9e68cb, slew fix inside the ECO
     - top
     - 8e3a4de, 14 threads
     - ECO shift pass; fill stopped
     - -60.8 (repair mode, after refine)
     -
     - shift removal -74.7 at SS before the shift pass, +23.5 after (estimate)
     - 0
     - 0 after the detailed route and the first two ECO passes, 135 after the shift pass
     - 826,443 um of wire after the detailed route; route fix found no place for clkbuf_regs_0_clk
     - sram_paths_and_mends.rst
   * - top, RTL of de15eed, shift pass rerouted whole, to sign-off
     - top
     - 4341bd0, 12 threads (fill, final and GDS by hand, 8 threads)
     - sign-off: SIGNOFF FAIL (slack, electrical, clocks, drc)
     - -0.7 (views, func); flat -23.4
     - -0.001 (views)
     - +6.3 (FF, views); flat -4.2 inside the partitions
     - 0
     - 0 router violations; sign-off drc 243 M4.W.3 markers, all on SRAM pins inside the partitions
     - 827,349 um of wire; flat SRAM paths 40.3 ps in, 56.0 ps out; scan shift 47 chains
     - sram_paths_and_mends.rst
   * - top, RTL with the hub's claims (af855f1), partition of 47f65fc
     - top
     - flow of ee3f7e5, 8 threads
     - global route
     - +17.9 (repair session)
     - 0.0
     - +3.2 (FF)
     - 0
     -
     - 61,095 cells in synthesis, 965,301 um of wire
     - sram_paths_and_mends.rst
   * - top, RTL of 8ecbbd6, partition of 47f65fc
     - top
     - flow of 5ec6609, 10 threads; flat estimate on global routes at 825bc7a
     - global route
     - -0.4 (repair session); flat +3.1 with the flat sizes, -71.5 without
     - -0.0005
     - +4.3 (FF); flat -1.1 inside bank 3
     - 0
     -
     - 60,863 cells in synthesis, 973,467 um of wire; flat SRAM paths 56.0 ps in and out
     - sram_paths_and_mends.rst
   * - top, RTL of 8ecbbd6, detailed route and first ECO pass
     - top
     - 9419728, 10 threads (route), 14 (ECO)
     - first ECO pass; refine killed for memory
     - -64.8 before the first pass, -40.5 after it (repair mode)
     -
     - -1.6 (FF, repair mode, before the first pass)
     - 0
     - 0 after the detailed route; 31 after the first pass's whole reroute
     - 853,867 um of wire after the detailed route; 383 cells changed by the first pass
     - sram_paths_and_mends.rst
   * - top, RTL of 61f8fa1's first form, partition of 47f65fc
     - top
     - flow of 738bb94, 14 threads
     - global route, stopped
     - -70.8 (repair session, the claim compares in the order)
     - -2.501
     - +4.3 (FF)
     - 0
     -
     - 61,204 cells in synthesis
     - sram_paths_and_mends.rst
   * - top, current RTL (61f8fa1), partition of 47f65fc
     - top
     - flow of 738bb94, 14 threads; flat estimate on global routes
     - global route
     - -39.6 (repair session); flat -4.7, +0.3 with the flat sizes
     - -0.0996
     - +8.9 (FF); flat -0.9 inside bank 3
     - 0
     -
     - 61,312 cells in synthesis, 958,498 um of wire; flat SRAM paths 25.9 ps in, 56.0 ps out
     - sram_paths_and_mends.rst
   * - top, current RTL, detailed route, ECO passes, final stage and sign-off
     - top
     - flow of 738bb94, 14 threads; sign-off 1.6d in parts
     - final stage and GDS; sign-off fails on 5 slew pins, drc open on the tool: row
     - -57.8 before the first pass, -26.7 on its route, -0.7 after the refine repair (repair mode)
     - -1.140 before the first pass, -0.139 on its route
     - +3.2 (FF, repair mode, before the first pass)
     - 0
     - 9 after the detailed route, 6 after the first pass's whole reroute
     - 839,028 um of wire after the detailed route; 357 cells changed by the first pass, 49 by refine, 0 by shift; sign-off setup +10.0 ps, hold +7.2 ps; flat -10.2 ps setup, -1.4 ps hold
     - sram_paths_and_mends.rst
   * - top, current RTL, rebuilt with the da_cmd_data nets promoted
     - top
     - 149a968 to the first ECO pass, b0962ae (whole reroute in every later pass) from refine to sign-off; 14 threads, from an empty build folder
     - final stage, GDS and `make signoff`
     - -57.8 before the first pass, -32.6 on its route (repair mode); +6.1 at the final stage and at sign-off; flat -32.1 (scan_in[40] into bank 3)
     -
     - +7.2 (FF) at the final stage, +6.5 at sign-off; flat -1.4 inside bank 1
     - 0
     - 9 after the detailed route, 0 after the first pass, 1 after refine's whole reroute, 0 after the shift pass
     - 839,399 um after refine; 357 cells changed by the first pass (32 nets promoted), 43 by refine, 0 by shift; sign-off SIGNOFF OPEN on drc (tool: row) and record only, electrical 19 of 19 (worst slew 0.2956 ns at SS)
     - sram_paths_and_mends.rst
