spares-148: the grade with its spare field
==========================================

The grade was laid out again with the spare field of the plan (section "Spare
cells" under the grade): 866 spare gates in 62 clusters, 34 spare scan flops
and 2,010 tie cells. Three layouts were judged with ``signoff run
signoff/lgc_148.toml -D build=FOLDER --only slack,electrical,...`` and the
own skew check, and the last one with a whole sign-off run and the own
checks (``make grade-own-checks``). Revisions A and B
were rebuilt from the same commit and gave final DEFs equal, line for line
after the header, to the project's last build of both.

First layout
------------

Clusters stood at the centres of their cells, and the spare flops took the
first points of each area. Sign-off's netlist reader stopped on the first try,
because each tie net had its tie cell's name; the nets are now
``spare_tie_N_net``. Placement repair gave one spare flop the ``_2`` drive,
which the count now accepts, since the flops stay free for the tree builder.
Timing then passed, but the own skew check did not:

.. code-block:: text

    clock skew: FAIL: slow: lane_0.coef_a.memory/A_CLK arrives 0.053 ns after the
    mean of its R2 registers; slow: lane_0.coef_b.memory/A_CLK arrives 0.019 ns
    after the mean of its R2 registers; slow: lane_1.coef_a.memory/A_CLK arrives
    0.028 ns after the mean of its R2 registers

The tree came out differently with the new sinks. The clock of lane 0's bank A
ran from a ``buf_16`` at (255, 601) over 650 um of wire to a ``buf_2`` under
the SRAM. The tree step had read it 0.137 ns ahead of its read registers on
placement estimates, so it did not move the pin, and once extracted it was
0.053 ns behind. Sign-off's worst setup path was that read, at +0.486 ns.

Second layout
-------------

All eight thin-field flops had landed on the first eight of forty points, in
the south of the core. The flops are now spread over every point of their
area. The tree changed again, and every SRAM clock pin moved up one level and
led its registers. Setup fell to +0.424 ns on lane 0's colour sum
(``product_sum_r3[8][1]`` to ``color_sum_r4[2][18]``, 35 stages). One thin
cluster stood at x 410 to 440 um, y 646 to 661 um, in the middle of that adder,
and the legalizer had pushed the adder's cells round it.

Final layout
------------

Each cluster now goes to the spot of its cell where the placed cells leave the
most room. Setup is +0.651 ns and hold +0.121 ns at sign-off, both better than
the release, and every SRAM clock pin leads its read registers by at least
0.123 ns at slow.

.. list-table::
   :header-rows: 1

   * - figure
     - release (signoff-148)
     - first layout
     - second layout
     - final layout
   * - setup, slow (ns)
     - +0.613
     - +0.486
     - +0.424
     - +0.651
   * - limited by
     - lane 1 interpolation R read
     - lane 0 bank A read
     - lane 0 colour sum
     - lane 1 interpolation R read
   * - hold, fast (ns)
     - +0.099
     - +0.127
     - +0.117
     - +0.121
   * - least SRAM clock lead, slow (ns)
     - 0.076
     - -0.053
     - every pin ahead
     - 0.123
   * - ``pix_clk`` skew, slow (ns)
     - 0.317
     - 0.303
     - 0.390
     - 0.408
   * - cell area (um2)
     - 616,344
     -
     -
     - 638,585

The final layout's first global route ends with 5 tracks of overflow on 5
edges, and detailed routing with no violation. Path classes at sign-off
(``make grade-signoff-classes``): colour sums +0.656 and +0.680 ns,
multipliers +0.983 ns, interpolation R8 to R9 +1.287 ns, ``pix_valid``
+1.603 ns, drive outputs +2.229 ns, APB ports +0.713 ns. Every path into the
drive registers has at least the worst slack, +0.651 ns.

The flow's own worst path runs from ``pix_rst_n`` through the scan bypass of
the reset synchronizer to the reset pins, because the flow leaves
``scan_mode`` free. It reached -0.999 ns in the second layout's flow reports.
Sign-off holds ``scan_mode`` at 0 in the functional mode and gives that path
20 ns in the shift mode, so it binds nowhere there.

Spares and checks
-----------------

.. code-block:: text

    type       plan placed
    a21oi        62     62
    and2         74     74
    nor3         86     86
    ...
    flop         34     34
    tie           -   2010

- Floorplan check: passed, with the spare count by type and 0 scan flops
  outside chains. The same check on the placed DEF with ``spare_flop_3``
  removed failed on the flop count and the chains, and ``make
  check-spares`` on the final DEF with ``spare_nor3_5`` removed failed with
  ``spare nor3 85 plan 86``. The placement step stopped with FLW-0065 when a
  spare gate was renamed in its database.
- Scan shift: 8 chains, 3,664 flops (34 of them spares), passed. Four-state,
  TopMetal2 and IR feed points passed.
- Skew: 26 spare flops on ``pix_clk`` among 3,469 sinks, 0.408, 0.276 and
  0.207 ns at slow, typical and fast, within 0.6 ns.
- Tie nets: the timer takes a tie net as constant and reports no edge on it,
  so their slew was judged by their build. Each of the 2,010 spare tie nets has
  one load and no buffer. The gates' ties abut their gates, and the flops'
  ties lie at most 47 um from their flop.
- Duty floor: every duty bit's drive register lies within 34 um of a spare
  NOR3, and within 41 um of each type that the floor needs.

Sign-off
--------

The whole run on the final layout (``signoff run signoff/lgc_148.toml -D
build=build/lgc_148 --out build/signoff_spares``) passed every check but
``record``, since the spares and their ties add 3.6% to the cell area:

.. code-block:: text

    PASS  slack        39 of 39 items passed, 262 s
    PASS  electrical   19 of 19 items passed, 262 s
    PASS  drc          3 of 3 items passed, 1529 s
    FAIL  record       16 of 17 items passed, 0 s
          fail cell_area_um2: 6.3859e+05, recorded as 6.1634e+05 (within 1.23e+04)
    figures: ... cell_area_um2=6.3859e+05 wire_length_um=2.4925e+06 power_mw=46.026
        period_ns=6.734 setup_slack_ns=0.65077 hold_slack_ns=0.12118 timed_endpoints=16218
    SIGNOFF FAIL lgc_148 (not signed off): 29 passed; failed: record; not applicable:
        frozen, rebuilt, levels, faults

The grade's rows of ``runs/signoff.csv`` were then renewed from the same
layout with ``--only placement,routing,power,slack,constrained,exceptions
--record``. The bench, coverage, size and mutant rows are unchanged, since
the RTL and the netlist from synthesis are.
