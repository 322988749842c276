release-1.2: four levels from a clean clone, with the release bars
==================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
abbd973, the release commit, with an empty build folder and an empty
``HOME``. It synthesized the frozen RTL at 7.272 and 6.734 ns and the ECO
level's patched RTL at 6.734 ns, built revision A and the grade with its spare
field to GDS, ran revision B's ECO and the grade's metal-only ECO, compared
the ECO's GDS with the grade's, wrote and read back the views of all four,
ran the sign-off command with the release bars on the four levels side by
side, and then the own checks on each and the worst path lists. It took 41
minutes 14 seconds on this machine (15 cores, 320 minutes of CPU), with CI's
run of the same commit beside it for its first 9 minutes. Synthesis and every
layout step ran at 8 threads, the own checks at 4, and the sign-off command
chose its own; memory use read 33 GB during the four DRC steps. The exit
status was 0::

    SIGNOFF PASS lgc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lgc_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lgc_148: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lgc_148_eco1: 31 passed; not applicable: rebuilt, levels, faults
    own checks passed: scan-shift four-state clock-skew topmetal2 check-power-sources check-spares   (each level)

All four reports say ``"release": true``. Every main figure of each level lay
within 2% of ``runs/signoff.csv`` (record, 17 of 17 items each), and nothing
is pending. The final DEFs of revisions A and B are byte for byte those of
releases 1.0 and 1.1, the grade's is that of run spares-148 (sha256 prefix
4c2434cff7ff), and the ECO level's that of the recording run in eco1-layout
(eef3c0a3f0f3). The views' read-back passed every item for all four.

The ECO level
-------------

- Frozen, 15 of 15: ports, clock tree, placement, base layers, pins, pin
  order and outline unchanged, and no change on Via3, Metal4, Via4, Metal5,
  TopVia1, TopMetal1, TopVia2 or TopMetal2. Cells added, removed, resized and
  moved are all 0 (its goals, 7 of 7); 286 nets are rerouted.
- The GDS comparison: ``PASS: 4 masks changed, all allowed`` (Via1, Metal2,
  Via2 and Metal3).
- Equivalence with the patched RTL synthesized at 6.734 ns, 6 of 6, and the
  comparison with the patched RTL, 7 of 7, with 168 of 13,351 compare points
  resting on random runs (the cross-correction's carry-save product
  registers, as in every level).
- The locked bench on the patched RTL and model: 297 Mpixel/s, latency 11.
  Coverage 100% of lines and branches and mutants 29 of 30 and 17 of 20 with
  the locked bench alone, which binds at a release; the four survivors are
  those of release 1.0, all in the APB slave.
- Own checks: scan shift through the eight chains (3,664 flops, the 34 spare
  flops among them), four-state on the patched RTL and the final netlist,
  skew 0.408 / 0.276 / 0.207 ns at slow / typ / fast with every SRAM clock
  pin at least 0.123 ns ahead of its read registers' mean at slow, no
  TopMetal2, IR feed points, and the spare count by type.

Worst paths of the ECO level
----------------------------

From ``build/lgc_148_eco1/reports/worst_paths.txt``:

.. code-block:: text

    lgc_148_eco1 setup, func, slow
      0.651  func   lane_1.color[0].interp.memory  lane_1.interp_pins[0].word[28]   A_DOUT[28] 5.563 of 5.563 ns
      0.656  func   lane_0.cross_correction.product_sum_r3[6][3]  lane_0.cross_correction.color_sum_r4[2][18]
    lgc_148_eco1 setup, shift, slow
      4.312  shift  apb_slave.request_address[13]  table_control.state[0]  rebuffer1311/Y (inv_2) 0.630 of 2.600 ns
    lgc_148_eco1 hold, func and shift, fast
      0.121  func, shift  apb_pwdata[7]  apb_slave.staged_data[7]  input13065/X (buf_1) 0.090 of 0.098 ns

Setup is limited by the SRAM read into the read registers under lane 1
interpolation R's pins, where the SRAM's own clock-to-data of 5.56 ns is the
whole path, exactly as in the grade; the duty floor's paths to the drive pins
have +0.815 ns. Hold is limited by an APB write-data input into the staged
word register, through its port buffer. The setup and hold of every path class
before and after the ECO are in run eco1-layout.

Figures of the grade and its ECO level
--------------------------------------

Revisions A and B have release 1.0's figures (run release-1.0). Slack is the
worst over every endpoint of the mode, as sign-off reports it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lgc_148``
     - ``lgc_148_eco1``
   * - setup, func, slow / typ / fast (ns)
     - +0.651 / +1.121 / +1.347
     - +0.651 / +1.120 / +1.346
   * - hold, func, slow / typ / fast (ns)
     - +0.346 / +0.214 / +0.121
     - +0.346 / +0.214 / +0.121
   * - scan shift at 40 ns, setup / hold (ns)
     - +4.312 / +0.121
     - +4.312 / +0.121
   * - throughput, latency
     - 297 Mpixel/s, 11 cycles
     - 297 Mpixel/s, 11 cycles
   * - cells after synthesis
     - 34,298
     - 34,446 (the patched RTL)
   * - cell area after routing (um2)
     - 638,585
     - 638,585
   * - power (mW), IR drop
     - 46.03, 0.109%
     - 46.05, 0.109%
   * - DRC, LVS
     - 0, clean
     - 0, clean

What was not run
----------------

The run does not time the levels flat with a top level, and the IR drop rests
on the assumed TopMetal2 feed points of the integration notes. At a release
only the design's own bench counts for coverage and mutants, so the ECO
level's floor bench did not count here; it ran in CI's run of the same commit
(coverage and mutants, where every run must also pass with no mutant on).
