Top floorplan and power grid
============================

These runs took the top from the synthesized netlist to a power grid that passes `check_power_grid`. The first ones used a stand-in RTL of the top and a placeholder partition abstract, the last ones the real RTL and the partition's placed database. Every figure that rests on the partition's view is an estimate.

Die and macros
--------------

`flow/top/die.py` sizes the square from the partition's LEF (139.752 by 72.36 um in the last run). The side is 2 x 139.752 + 11.556 + 2 x 0.27 rounded down to 1.08 um, so S = 291.60 um and the notch is 145.80 um square.

Every bank first came out with all 393 signal pins off the top's tracks, because its origin was off the 0.048 um grid of M4 and M5. The script now steps each macro by whole sites and rows until no pin is off track.

.. list-table::
   :header-rows: 1

   * - item
     - position (um)
   * - `u_bank0`, R0
     - 0.432, 2.160
   * - `u_bank1`, MY
     - 151.200, 2.160
   * - `u_bank2`, MX
     - 0.432, 99.360
   * - `u_bank3`, MX
     - 0.432, 183.600
   * - victim-buffer macros, R0
     - 153.360 and 170.360, 90.720
   * - middle channel, spine, bank channel, port strip
     - 11.016, 24.840, 11.880, 35.370 wide or tall

Power grid
----------

.. list-table::
   :header-rows: 1

   * - message
     - cause
     - fix
   * - `PDN-0108` spacing 0.064 um on M7 is under 0.072
     - strap spacing
     - 0.096 um
   * - `PDN-0179` unable to repair all channels
     - M5 straps at 10.8 um joined M7 through stacked vias only
     - M5 and M6 straps at 5.4 um over the top's rows
   * - `PSM-0069` on the victim-buffer macros
     - the 21.6 um M7 pitch passes both 8.36 um macros
     - a macro grid with M5, M6 and M7 straps up to the M8 mesh
   * - `PSM-0069` on VSS rails at y = 0 and y = S/2
     - rails on the die edge and on the notch's obstruction lost their vias (`PDN-0195`)
     - a core margin of 0.27 um, and the notch's routing obstruction starts 0.1 um inside it
   * - `PSM-0025` VDD has no terminals
     - the grid had no block pins
     - M9 pins on the core grid

After these fixes `check_power_grid` reported every shape on VDD and VSS connected. A query found no supply shape inside the notch and no port pin over a strap.

Placement check
---------------

`check_placement` stopped with `DPL-0011` (padding) on `u_bank0` and `u_bank1` while the banks sat on the die corner, partly outside the core. The banks now sit inside the core, on the placement grid.
