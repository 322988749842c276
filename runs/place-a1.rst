place-a1: first placement on the planned floorplan
==================================================

The first trial netlist (12 segments) was placed on the floorplan of the plan:
core 1,894.08 x 1,254.96 um from 533,368 um2 of scan-inserted cells and
797,822 um2 of SRAMs at 56.00%, with the coefficient channels and center band
at 260 um and the interpolation channels at 167 um.

Findings and fixes:

* Global placement alone left the lane channels at 35 to 41% and the center
  band and corridors fuller. Partial blockages over the open areas during
  global placement only (removed before legalization) pulled the channels to
  51 to 57%, which the floorplan check reports per region.
* The C5 rounding and saturation stage reached -0.65 ns before repair. A setup
  repair after the electrical repair brought it to +0.06 ns.
* An earlier netlist had a path from ``apb_penable`` to ``apb_prdata`` with
  3.4 ns of logic against about 1.8 ns left by the 9 ns budgets, -1.58 ns. The
  APB slave's answer logic was reduced before the RTL was committed; the next
  netlist met it with +0.78 ns.
* The flow's constraints leave the test pins free, and their crossing bounds
  caught paths from ``scan_mode`` through the APB reset bypass to the APB
  outputs, -6.40 ns. These are not crossings; the bounds are to name the
  crossing registers only.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after
   * - pix_clk worst slack (ns)
     - -0.65
     - -0.08
   * - lane channel density
     - 35 to 41%
     - 51 to 57%

Hold was not judged at this stage.
