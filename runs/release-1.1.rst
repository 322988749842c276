release-1.1: three levels from a clean clone, with the release bars
===================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
ee83ebb, the release commit, with an empty build folder and an empty
``HOME``. It synthesized the frozen RTL twice (at 7.272 and 6.734 ns), built
revision A and the 148.5 MHz grade to GDS, ran revision B's ECO, wrote and
read back the views of all three, ran the sign-off command with the release
bars on the three levels side by side, and then the own checks on each and the
worst path lists. It took 21 minutes 44 seconds on this machine (15 cores,
185 minutes of CPU). Synthesis and every layout step ran at 8 threads, the
own checks at 4, and the sign-off command chose its own. The exit status was
0::

    SIGNOFF PASS lgc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lgc_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lgc_148: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks passed: scan-shift four-state clock-skew topmetal2 check-power-sources   (lgc)
    own checks passed: scan-shift four-state clock-skew topmetal2 check-power-sources   (lgc_revb)
    own checks passed: scan-shift four-state clock-skew topmetal2 check-power-sources   (lgc_148)

All three reports say ``"release": true``. Every main figure of each level
lay within 2% of ``runs/signoff.csv`` (record, 17 of 17 items each), and
nothing is pending. The final DEFs of revisions A and B are byte for byte
those of release 1.0, and the grade's is that of run signoff-148. The views'
read-back passed every item for all three (``views_check.rpt``, pin order
included).

Figures of the grade
--------------------

Revisions A and B have release 1.0's figures (run release-1.0).

.. list-table::
   :header-rows: 1

   * - target
     - specification of the grade
     - ``lgc_148``
   * - setup, func, slow / typ / fast (ns)
     - >= 0 at 6.734 ns, 5% derate, 220 ps
     - +0.613 / +2.159 / +2.509
   * - hold, slow / typ / fast (ns)
     - >= 0, 50 ps
     - +0.356 / +0.209 / +0.099
   * - scan shift at 40 ns, setup / hold (ns)
     - >= 0
     - +4.705 / +0.099
   * - pixel input and drive output budgets, APB
     - 3.27 ns outside, 9 ns
     - met in every mode and corner
   * - throughput, latency
     - at least 297 Mpixel/s, at most 11 cycles
     - 297.00 Mpixel/s, 11 cycles (bench at 6.734 ns)
   * - cells after synthesis
     - ceiling 64,000 (twice the estimate)
     - 34,298 (33,457 without buffers and ties)
   * - die, starting utilization
     - released die, at most 2,425,200 um2; at most 57%
     - 1,909.44 x 1,270.08 um, 2,425,142 um2; 56.10%
   * - cell area after routing, wire length, power
     -
     - 616,344 um2, 2,540,560 um, 46.05 mW
   * - every net's edge, slow / typ / fast
     - at most 1.0 ns
     - worst 0.786 ns at slow
   * - SRAM pin edge, slow / typ / fast (ns)
     - 0.595 / 0.476 / 0.38 (the SRAM's Liberty)
     - 0.356 (lane 0 bank B ``A_ADDR[5]``) / 0.218 (the same) / 0.142
       (lane 1 bank B ``A_CLK``)
   * - pixel-clock skew, own script, slow / typ / fast (ns)
     - <= 0.6
     - 0.317 / 0.213 / 0.187
   * - SRAM clock against its read registers' mean, slow
     - no later
     - at least 0.076 ns earlier (lane 1 interpolation B)
   * - clock-pin slew at typical
     - <= 150 ps
     - 78.7 ps
   * - static IR drop, VDD / VSS
     - <= 3% per rail
     - 0.038% / 0.037%
   * - DRC, LVS
     - clean, no waiver
     - 0 markers, clean

The worst SRAM pin edges come from ``make grade-sram-pin-slew`` on this run's
sign-off netlist and parasitics; sign-off's electrical check passed at every
corner.

Worst paths of the grade
------------------------

From ``build/lgc_148/reports/worst_paths.txt`` of this run (cell names
shortened). Setup, func, slow corner:

.. code-block:: text

      slack  startpoint                      endpoint                                largest stage
      0.613  lane_1.color[0].interp.memory   lane_1.interp_pins[0].word[5]$_DFF_P_   A_DOUT[5] (256x48 SRAM) 5.569 of 5.570 ns
      0.613  lane_1.color[0].interp.memory   lane_1.interp_pins[0].word[11]$_DFF_P_  A_DOUT[11] (256x48 SRAM) 5.569 of 5.570 ns
      0.613  lane_1.color[0].interp.memory   lane_1.interp_pins[0].word[7]$_DFF_P_   A_DOUT[7] (256x48 SRAM) 5.569 of 5.570 ns
      0.615  lane_1.color[0].interp.memory   lane_1.interp_pins[0].word[9]$_DFF_P_   A_DOUT[9] (256x48 SRAM) 5.568 of 5.569 ns
      0.615  lane_1.color[0].interp.memory   lane_1.interp_pins[0].word[8]$_DFF_P_   A_DOUT[8] (256x48 SRAM) 5.567 of 5.568 ns

Setup, shift, slow corner:

.. code-block:: text

      slack  startpoint                              endpoint                                 largest stage
      4.705  apb_slave.request_address[13]$_DFF_P_   table_control.state[0]$_SDFFE_PP0P_      rebuffer1272/Y (inv_2) 0.491 of 2.219 ns
      4.783  apb_slave.request_address[13]$_DFF_P_   table_control.state[1]$_SDFFE_PP0P_      rebuffer1272/Y (inv_2) 0.491 of 2.139 ns
      4.833  apb_slave.request$_DFFE_PN0P_           table_control.request_sync.first_stage   request clock to output (sdfrbpq_2) 0.573 of 2.062 ns
      4.942  table_control.acknowledge$_DFFE_PP_     apb_slave.acknowledge_sync.first_stage   rebuffer1198/Y (inv_2) 0.542 of 1.867 ns
      4.990  apb_slave.request_address[10]$_DFF_P_   table_control.command_address[10]$_DFF_P_  clock to output (sdfrbpq_1) 0.702 of 1.823 ns

Hold, func and shift, fast corner:

.. code-block:: text

      slack  mode         startpoint     endpoint                                                 largest stage
      0.099  func, shift  scan_in[2]     lane_1.cross_correction.product_carry_r3[7][13]$_DFF_P_  input13325/X (dlygate4sd1_1) 0.131 of 0.136 ns
      0.116  func, shift  pix_data[20]   lane_0.component_r0[20]$_DFF_P_                          input13259/X (dlygate4sd2_1) 0.113 of 0.161 ns
      0.120  func, shift  apb_pwdata[26] apb_slave.staged_data[26]$_DFF_P_                        input13231/X (buf_1) 0.088 of 0.096 ns
      0.125  func, shift  apb_pwdata[11] apb_slave.staged_data[11]$_DFF_P_                        input13215/X (buf_1) 0.092 of 0.100 ns
      0.125  func, shift  scan_in[4]     lane_0.cross_correction.targets[38]$_DFF_P_              input13327/X (buf_2) 0.105 of 0.139 ns

The worst setup paths are SRAM reads into registers under their pins: the
SRAM's access is the whole path, and the margin is what the clock tree's lead
and the period leave. The colour sums follow at +0.796 ns and the multipliers
at +0.989 ns (run signoff-148). Hold is limited by input ports straight into
registers, where the port's buffer or hold delay cell is the whole path.

Review findings of the grade
----------------------------

.. list-table::
   :header-rows: 1

   * - finding (design review rows 27 to 31)
     - state at this release
   * - the die moving with the cell area
     - closed: the die is fixed (1,909.44 x 1,270.08 um), utilization 56.10%,
       every pin at revision B's position (``make grade-check-floorplan`` in
       CI), die area goal passed
   * - an RTL change reaching the released revisions
     - closed: no RTL change; revisions A and B passed with every figure
       within 2% of the record and the same final DEFs as release 1.0
   * - the cell ceiling
     - closed: the size check passed against 64,000
   * - the SRAM read budget
     - closed: run place-148-1 lists the SRAM reads by lane and memory; the
       own skew check puts every SRAM clock pin at least 0.076 ns before its
       read registers' mean at slow; worst read +0.613 ns
   * - the SRAM pin slew limits
     - closed: electrical check passed at every corner; worst SRAM pin edge
       0.356 / 0.218 / 0.142 ns at slow / typical / fast

CI (``.ci/run``, which runs ``make test``) on a clean clone of the same
commit with an empty ``HOME`` passed in 5 minutes 36 seconds: the bench,
mutants and coverage on both levels through the sign-off command, synthesis
and placement of revision A and of the grade, their floorplan and stage
checks, equivalence of both placed netlists and the early sign-off on both.
