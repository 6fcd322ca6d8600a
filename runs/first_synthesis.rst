First synthesis of the partition
================================

We synthesized `l2c_tag_bank` with `make bank-synth`: Yosys with `read_slang`, the SS Liberty in LVT, RVT and SLVT, the five `fakeram_256x64` as black boxes, and clock gates inferred on the enables that the RTL leaves.

.. list-table::
   :header-rows: 1

   * - item
     - first synthesis
     - RTL of the placed run
   * - standard cells
     - 11,341
     - 11,316
   * - of which flops
     - 1,656
     - 1,656
   * - of which ABC buffers (the floorplan stage removes them)
     - 985
     - 1,075
   * - inferred clock gates
     - 3
     - 2
   * - standard-cell area
     - 1,441 um2
     - 1,434 um2
   * - SLVT share
     - 6.6%
     - 9.2%

The partition is about half of the planned 22,000 cells. Its floorplan follows from the count: (1,434 + 5 x 702.2) / 0.54 = 9,157 um2 of core.
