First synthesis of the top
==========================

We synthesized `moray_l2c` with `make top-synth` (Yosys, SS libraries in LVT, RVT and SLVT, `MSHR_COUNT` = 16). The four `l2c_tag_bank` instances were black boxes read from the partition's placed-database view, and the two `fakeregfile_64x64` came from their platform Liberty.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - standard cells of the top
     - 52,007
   * - of which flops
     - 7,656
   * - of which ABC buffers (the floorplan stage removes them)
     - 5,843
   * - partition instances and victim-buffer macros
     - 4 and 2
   * - SLVT share
     - 13.1%

The top's own logic is close to three times the planned 18,000 cells. It is also over the limit of 36,000 cells in `signoff/moray_l2c.limits.toml`, even without the ABC buffers.

We repeated the synthesis with the count overridden, against the placeholder partition view that stood in before the partition's database existed. That view moved the total by under 200 cells at 16 entries.

.. list-table::
   :header-rows: 1

   * - `MSHR_COUNT`
     - top cells
   * - 12
     - 48,956
   * - 16
     - 51,840
   * - 24
     - 57,694

Each MSHR entry costs about 730 cells. These figures leave out the partition, whose own count comes from its synthesis. With the partition's own view, the top synthesized at 24 entries, the count the RTL now carries, gave 57,660 cells.
