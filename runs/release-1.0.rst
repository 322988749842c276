release-1.0: both revisions from a clean clone, with the release bars
=====================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
9b8a564, the release commit, with an empty build folder and an empty
``HOME``. It synthesized the
frozen RTL, built revision A to GDS, ran the ECO of revision B on it, wrote
and read back the views of both, ran the sign-off command with the release
bars on both revisions side by side, and then the own checks and the worst
path lists. It took 13 minutes 47 seconds on this machine (15 cores, 102
minutes of CPU). Synthesis and every layout step ran at 8 threads, the own
checks at 4, and the sign-off command chose its own. The exit status was 0::

    SIGNOFF PASS lgc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lgc_revb: 31 passed; not applicable: rebuilt, levels, faults
    own checks passed: scan-shift four-state clock-skew topmetal2 check-power-sources   (lgc)
    own checks passed: scan-shift four-state clock-skew topmetal2 check-power-sources   (lgc_revb)

Both reports say ``"release": true``. Every main figure of both revisions lay
within 2% of ``runs/signoff.csv`` (record, 17 of 17 items), and nothing is
pending. Revision A's checks are the same as revision B's except frozen,
which only revision B has. The views' read-back passed every item for both
revisions (``views_check.rpt``, pin order included).

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - revision A
     - revision B
   * - setup, func, slow / typ / fast (ns)
     - >= 0 at 7.272 ns, 5% derate, 220 ps
     - +0.376 / +1.108 / +1.335
     - +0.358 / +1.108 / +1.335
   * - hold, slow / typ / fast (ns)
     - >= 0, 50 ps
     - +0.387 / +0.208 / +0.109
     - +0.387 / +0.208 / +0.109
   * - scan shift at 40 ns, setup / hold (ns)
     - >= 0
     - +5.453 / +0.109
     - +5.453 / +0.109
   * - pixel input and drive output budgets
     - 2.55 ns outside (A), 3.27 ns (B)
     - met in every mode and corner
     - met in every mode and corner
   * - APB budget
     - 9 ns each way
     - met
     - met
   * - throughput, latency
     - 275 Mpixel/s, at most 11 cycles
     - 275.03 Mpixel/s, 11 cycles
     - same RTL
   * - cells after synthesis
     - about 32,000
     - 34,094 (3,630 registers)
     - 34,094; 84 added, 71 resized, 68 moved
   * - placed cells, utilization after repair
     -
     - 41,172, 58.63%
     - 41,256, 58.68%
   * - starting utilization
     - 56%
     - 56.00% (floorplan report)
     - unchanged
   * - outline, die area
     - 3:2, at most 2,440,000 um2
     - die 1,909.44 x 1,270.08 um, 2,425,142 um2
     - unchanged (frozen)
   * - pixel-clock skew, own script, slow / typ / fast (ns)
     - <= 0.6
     - 0.308 / 0.276 / 0.249
     - 0.308 / 0.276 / 0.249
   * - clock-pin slew at typical
     - <= 150 ps
     - 79.2 ps
     - 79.2 ps
   * - static IR drop, VDD / VSS
     - <= 3% per rail
     - 0.062% / 0.040% at 44.43 mW
     - 0.062% / 0.040% at 44.55 mW
   * - layers
     - signals Metal1 to Metal5, grid to TopMetal1
     - signal wires on Metal2 to Metal5 only (sign-off's wire lengths); nothing on TopMetal2 (own script)
     - as revision A
   * - DRC, LVS
     - clean, no waiver
     - 0 markers of 590 rules; 121,193 instances, 41,861 nets, 287 ports matched
     - 0 markers; 121,243 instances, 41,945 nets, 287 ports matched
   * - coverage; mutants all / control
     - 90%; 85% / 70%
     - 100% lines and branches; 29 of 30 / 17 of 20
     - same RTL and bench
   * - wire length, power
     -
     - 2,492,123 um, 44.43 mW
     - 2,538,751 um, 44.55 mW

Worst paths
-----------

The lists below are ``build/lgc/reports/worst_paths.txt`` and
``build/lgc_revb/reports/worst_paths.txt`` of this run, which
``scripts/worst_paths.py`` reads from the sign-off timing reports (cell names
shortened here). The largest stage is the cell whose delay is the largest
share of the data path.

Revision A, setup, func, slow corner:

.. code-block:: text

      slack  startpoint                       endpoint                                              largest stage
      0.376  lane_1.component_r2[3]$_DFF_P_   lane_1.cross_correction.product_sum_r3[3][8]$_DFF_P_  _57817_/Y (nand2_1) 1.722 of 6.304 ns
      0.411  lane_1.component_r2[3]$_DFF_P_   lane_1.cross_correction.product_carry_r3[3][9]$_DFF_P_  _57817_/Y (nand2_1) 1.722 of 6.269 ns
      0.508  lane_1.component_r2[3]$_DFF_P_   lane_1.cross_correction.product_sum_r3[3][10]$_DFF_P_  _57817_/Y (nand2_1) 1.722 of 6.136 ns
      0.551  lane_0.component_r2[30]$_DFF_P_  lane_0.cross_correction.product_sum_r3[5][10]$_DFF_P_  remap8273/Y (nand2_2) 0.961 of 5.987 ns
      0.594  lane_1.component_r2[3]$_DFF_P_   lane_1.cross_correction.product_sum_r3[3][9]$_DFF_P_  _57817_/Y (nand2_1) 1.722 of 6.082 ns

Revision B, setup, func, slow corner:

.. code-block:: text

      slack  startpoint                       endpoint                                              largest stage
      0.358  pix_valid                        table_control.state[1]$_SDFFE_PP0P_                   _34323_/Y (inv_4) 0.689 of 2.815 ns
      0.376  lane_1.component_r2[3]$_DFF_P_   lane_1.cross_correction.product_sum_r3[3][8]$_DFF_P_  _57817_/Y (nand2_1) 1.722 of 6.304 ns
      0.411  lane_1.component_r2[3]$_DFF_P_   lane_1.cross_correction.product_carry_r3[3][9]$_DFF_P_  _57817_/Y (nand2_1) 1.722 of 6.269 ns
      0.480  pix_valid                        table_control.state[0]$_SDFFE_PP0P_                   _34323_/Y (inv_4) 0.689 of 2.676 ns
      0.508  lane_1.component_r2[3]$_DFF_P_   lane_1.cross_correction.product_sum_r3[3][10]$_DFF_P_  _57817_/Y (nand2_1) 1.722 of 6.136 ns

Both revisions, setup, shift, slow corner. These are the crossing bounds
(``set_max_delay``); at the 40 ns shift period the worst ``apb_clk`` path
keeps 18.36 ns and the worst ``pix_clk`` path 26.36 ns:

.. code-block:: text

      slack  startpoint                          endpoint                           largest stage
      5.453  table_control.read_data[12]$_DFF_P_ apb_slave.finish_data[12]$_DFFE_PP_ read_data[12]/Q (sdfrbpq_1) 1.053 of 1.494 ns
      5.554  table_control.read_data[0]$_DFF_P_  apb_slave.finish_data[0]$_DFFE_PP_  read_data[0]/Q (sdfrbpq_1) 0.939 of 1.389 ns
      5.574  table_control.read_data[11]$_DFF_P_ apb_slave.finish_data[11]$_DFFE_PP_ read_data[11]/Q (sdfrbpq_1) 0.966 of 1.368 ns
      5.609  table_control.read_data[13]$_DFF_P_ apb_slave.finish_data[13]$_DFFE_PP_ read_data[13]/Q (sdfrbpq_1) 0.927 of 1.339 ns
      5.617  apb_rst_n                           apb_slave.count[8]$_DFFE_PN0P_      _32856_/Y (nor2_1) 0.488 of 3.102 ns

Both revisions, hold, func and shift alike, fast corner:

.. code-block:: text

      slack  startpoint      endpoint                           largest stage
      0.109  apb_pwdata[4]   apb_slave.staged_data[4]$_DFF_P_   input8817/X (buf_1) 0.083 of 0.090 ns
      0.111  apb_pwdata[10]  apb_slave.staged_data[10]$_DFF_P_  input8792/X (buf_1) 0.084 of 0.091 ns
      0.114  apb_pwdata[31]  apb_slave.staged_data[31]$_DFF_P_  input8815/X (buf_1) 0.084 of 0.093 ns
      0.119  apb_pwdata[12]  apb_slave.staged_data[12]$_DFF_P_  input8794/X (buf_1) 0.088 of 0.098 ns
      0.119  apb_pwdata[29]  apb_slave.staged_data[29]$_DFF_P_  input8812/X (buf_1) 0.088 of 0.097 ns

If the clock had to rise
------------------------

Revision A's worst path is a cross-correction partial product. Its largest
stage is ``_57817_``, a ``nand2_1`` that drives 221 fF with a 2.05 ns edge
and takes 1.72 ns of the 6.30 ns path. It passes the kit's 2.5 ns slew limit,
so repair never touched it. We would first give the flow a tighter slew limit
on data nets (about 0.5 ns), so that repair upsizes or buffers such drivers.
On this path that should give back most of a nanosecond, since the ``or2``
after the gate also slows on the slow edge. The fourth path, in lane 0, has no
such stage (its largest is 0.96 ns), so past about 0.55 ns the multiplier
arrays themselves would limit.

Revision B's worst path is ``pix_valid`` into the table controller's state
register. The input buffer drives six loads and 522 fF with a 0.80 ns edge,
and the inverter after it takes 0.69 ns. We would first split that load with
a buffer tree placed at the table controller and move the state logic
toward the west edge. Taking the decision from a registered copy of
``pix_valid`` would end the path, but that is an RTL change, and the RTL is
frozen.

Hold does not move with the clock. Its worst paths are APB write data with no
external minimum delay, held by the input buffers alone.

Not run here
------------

The hand-off views were read back with OpenROAD only. The timing models were
not compared with a flat timing of the block at a top level, and no top
level was built.

An earlier run of the same kind on commit bad02e0, before the worst-path
lists named each path once and before a wording change in the integration
notes, gave the same verdicts and the same figures in 13 minutes 42 seconds.
CI (``.ci/run``) passed on a clean clone of 9b8a564 with an empty ``HOME`` in
2 minutes 22 seconds, and ``make`` built both revisions and their views in a
clone with nothing beside it (4 minutes 48 seconds at 4 layout threads, on
bad02e0).
