signoff-a1: first whole sign-off of revision A
==============================================

``make signoff`` on commit 143b99b rebuilt the block from a clean checkout to
GDS (about 3 minutes of layout on 8 threads) and ran the whole sign-off command
and the project's own checks. The verdict was SIGNOFF FAIL, with 18 checks
passed.

Passed: lock, design, bench, coverage (100% of lines and branches), mutants
(27 of 30 over all modules, 17 of 20 in control logic), size, placement,
macros, grid, routing (0 router violations), antenna, corners, sdc,
constrained, exceptions, goals, drc (kit deck, main and extra rules) and lvs.
The own checks passed: scan shift through all eight chains, four-state
simulation of RTL and netlist, pixel-clock skew (0.331 ns at the slow corner)
and no shape on TopMetal2.

Failed::

    ERROR rtl          yosys exited with 1: final.v:166568: ERROR: Cannot add cell
                       `\pix_clk_trunk_0' because a signal with the same name was already created
    FAIL  parasitics   5 of 41610 loaded nets have no or partial parasitics: pix_clk_trunk_0 ...
    FAIL  slack        setup/func/slow_1p08V_125C: -0.44359 ns, table_control.state[1] to
                       table_control.read_data[14]; 14 of 7525 endpoints miss, by 2.613 ns in all
    FAIL  clocks       slew/func/typ_1p20V_25C: 195.44 ps (at most 150), 5 of 3500 pins over
    FAIL  electrical   slew remap9582/B1 2.778 ns (at most 2.507); capacitance rebuffer6189/X
                       318.4 fF (at most 300)
    ERROR record       runs/signoff.csv has no row for lgc

Causes:

* The trunk buffers of ``pix_clk`` and their output nets share the names
  ``pix_clk_trunk_N``. The netlist reader refuses a cell named like a signal,
  so rtl, equiv, structure, crossings, gatesim on the final netlist, power and
  ir could not run, and the parasitic reader dropped the nets' internal nodes.
  The nets are to be renamed.
* The flow judged its routed timing with nominal extraction and reported
  +0.045 ns, while sign-off extracts the slow corner with 1.12 times the
  capacitance. The table read-data mux in the table control, a wide mux from
  the lanes' pin registers with 8 levels and 106 to 150 fF loads, misses by
  0.44 ns there.
* Five clock pins under leaf nets of about 250 fF see 195 ps of slew at the
  typical corner.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup slack, func (ns)
     - -0.444
     - +1.036
     - +1.300
   * - hold slack, func (ns)
     - +0.371
     - +0.219
     - +0.078
   * - setup slack, shift (ns)
     - +5.503
     - +6.443
     - +6.749
   * - hold slack, shift (ns)
     - +0.377
     - +0.230
     - +0.088
   * - pix_clk skew, own script (ns)
     - 0.331
     -
     -

Other figures: 33,817 cells after synthesis (33,009 without buffers and
ties), 40,964 placed, cell area 571,505 um2, utilization 58.5% of the core
(1,882.56 x 1,243.62 um), 2.76 m of wire and 296,925 vias, DRC 0.
