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
