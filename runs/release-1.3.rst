release-1.3: five levels from a clean clone, with the release bars
==================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
0ab7af0, the release commit, with an empty build folder and an empty
``HOME``. It synthesized the frozen RTL at 7.272 and 6.734 ns and the ECO
level's patched RTL at 6.734 ns, built revision A, the grade with its spare
field and the compact derivative to GDS, ran revision B's ECO and the grade's
metal-only ECO, compared the ECO's GDS with the grade's, wrote and read back
the views of all five levels, and ran the sign-off command with the release
bars on the five levels, four at a time, the fifth starting when the first
had ended. The own checks and the worst path lists followed. It took 43
minutes 45 seconds on this machine (15 cores, 310 minutes of CPU), with CI's
run of the same commit beside it for its first 9 minutes. Synthesis and every
layout step ran at 8 threads, the own checks at 4, and the sign-off command
chose its own. The memory in use, sampled every 10 s, peaked at 38.6 GB of
47 GB while the first four levels were in their DRC steps. The exit status
was 0::

    SIGNOFF PASS lgc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lgc_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lgc_148: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lgc_148_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lgc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    peak memory in use during sign-off: 38.6 GB
    own checks passed: scan-shift four-state clock-skew topmetal2 check-power-sources check-spares   (each level)

All five reports say ``"release": true`` with nothing left unrun, and every
main figure of each level lay within 2% of ``runs/signoff.csv`` (record, 17 of
17 items each). Nothing is pending. The final DEFs have the sha256 prefixes
of release 1.2 and of run signoff-compact:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF
   * - ``lgc``
     - 8f33682cfddd (release 1.0)
   * - ``lgc_revb``
     - 40f202fcfaa7 (release 1.0)
   * - ``lgc_148``
     - 4c2434cff7ff (release 1.2)
   * - ``lgc_148_eco1``
     - eef3c0a3f0f3 (release 1.2)
   * - ``lgc_compact``
     - 5e7690fda132 (run signoff-compact)

The compact derivative
----------------------

- Die 1,813.44 x 1,209.60 um (2,193,537 um2, goal at most 2,200,000), ratio
  1.4992, starting utilization 62.01%; 63.20% with the spares and their
  ties, 64.95% with every tie cell, 67.33% by sign-off's count of the routed
  layout.
- Setup at slow / typ / fast +0.772 / +1.160 / +1.367 ns, hold +0.353 /
  +0.221 / +0.115 ns; scan shift +4.870 ns setup at slow, +0.115 ns hold at
  fast.
- 275.03 Mpixel/s and a latency of 11 cycles; 34,094 cells after synthesis.
- IR drop 0.036% at 44.7 mW over 420 VDD and 396 VSS feed points; DRC 0, LVS
  clean.
- Own checks: scan shift through the eight chains (998 cycles, the 34 spare
  flops among them), four-state on the RTL and the final netlist, skew 0.482
  ns at slow within 0.6 ns, no TopMetal2, the feed points on their straps,
  and the spare count by type.

Worst paths of the derivative, from
``build/lgc_compact/reports/worst_paths.txt``:

.. code-block:: text

    lgc_compact setup, func, slow
      slack  mode        startpoint                                       endpoint                                             largest stage
      0.772  func        apb_penable                                      apb_prdata[26]                                       _31045_/X (sg13g2_and3_2) 0.294 of 1.008 ns
      0.849  func        apb_penable                                      apb_prdata[27]                                       _31039_/X (sg13g2_and2_2) 0.229 of 0.931 ns
      0.851  func        apb_penable                                      apb_prdata[23]                                       output13657/X (sg13g2_buf_2) 0.177 of 0.929 ns
      0.861  func        apb_penable                                      apb_prdata[25]                                       output13659/X (sg13g2_buf_2) 0.172 of 0.919 ns
      0.862  func        apb_penable                                      apb_prdata[16]                                       _31039_/X (sg13g2_and2_2) 0.229 of 0.918 ns
    lgc_compact setup, shift, slow
      slack  mode        startpoint                                       endpoint                                             largest stage
      4.870  shift       apb_slave.request_address[13]$_DFF_P_            table_control.state[0]$_SDFFE_PP0P_                  rebuffer1356/Y (sg13g2_inv_2) 0.546 of 2.056 ns
      4.899  shift       apb_slave.request_address[13]$_DFF_P_            table_control.state[1]$_SDFFE_PP0P_                  rebuffer1356/Y (sg13g2_inv_2) 0.540 of 2.023 ns
      5.250  shift       apb_slave.request_address[13]$_DFF_P_            table_control.command_address[13]$_DFF_P_            rebuffer1356/Y (sg13g2_inv_2) 0.546 of 1.551 ns
      5.303  shift       apb_slave.request$_DFFE_PN0P_                    table_control.request_sync.first_stage               rebuffer1236/Y (sg13g2_inv_1) 0.663 of 1.514 ns
      5.317  shift       apb_slave.request_address[11]$_DFF_P_            table_control.command_address[11]$_DFF_P_            apb_slave.request_address[11]$_DFF_P_/Q (sg13g2_sdfrbpq_2) 0.589 of 1.540 ns
    lgc_compact hold, func and shift, fast
      slack  mode        startpoint                                       endpoint                                             largest stage
      0.115  func, shift apb_pwdata[24]                                   apb_slave.staged_data[24]$_DFF_P_                    input13539/X (sg13g2_buf_1) 0.086 of 0.095 ns
      0.118  func        table_control.command_data[2]$_DFF_P_            lane_1.color[1].interp.memory                        table_control.command_data[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 0.169 of 0.568 ns
      0.119  func, shift apb_pwdata[2]                                    apb_slave.staged_data[2]$_DFF_P_                     input13545/X (sg13g2_buf_1) 0.088 of 0.095 ns
      0.120  func        table_control.command_data[35]$_DFF_P_           lane_1.coef_b.memory                                 load_slew11896/X (sg13g2_buf_1) 0.157 of 0.576 ns
      0.121  func        table_control.command_data[35]$_DFF_P_           lane_1.coef_a.memory                                 load_slew11896/X (sg13g2_buf_1) 0.157 of 0.575 ns

Setup is limited by the APB read path from ``apb_penable`` through three
gates and the port buffer to ``apb_prdata``, which has 1.78 ns between the
9 ns outside the block on each side of the 20 ns cycle and uses 1.01 ns. The
first register-to-register class, the SRAM read into lane 1 interpolation G's
read registers, has +1.186 ns (run signoff-compact). Hold is limited by an APB
write-data input into the staged word register through its port buffer, and
next by the table controller's write data into the SRAMs' data pins
(+0.118 ns). The shift mode is limited by the crossing from the APB slave's
request address to the table controller's state at 40 ns.

The other levels
----------------

Revisions A and B, the grade and its ECO level gave the figures of release 1.2
(run release-1.2), from the same final DEFs. Their worst path lists are
unchanged.

What was not run
----------------

The run does not time the levels flat with a top level, and the IR drop rests
on the assumed TopMetal2 feed points of the integration notes. At a release
only the design's own bench counts for coverage and mutants, so the ECO
level's floor bench did not count here; it ran in CI's run of the same commit.
The memory figure is the machine's memory in use, sampled every 10 s, so a
shorter peak may have gone unseen.
