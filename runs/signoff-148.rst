signoff-148: closing the 148.5 MHz grade
========================================

Five full sign-off runs took the grade from its first layout to SIGNOFF PASS,
with trial layouts judged in between by ``signoff run signoff/lgc_148.toml -D
build=FOLDER --only parasitics,slack,electrical`` (run place-148-1). No RTL
change was needed. No violation was left after routing, so no ECO stage on the
routed database was needed either.

First layout
------------

Revision A's floorplan on the released die with revision B's pins, synthesis
at 6.734 ns. Everything up to LVS passed; the run was stopped before DRC.

.. code-block:: text

    FAIL  electrical   18 of 19 items passed
          fail slew/func/slow_1p08V_125C: 42 pins over; worst
          lane_0.cross_correction.color_sum_r4[1][10]$_DFF_P_/RESET_B 1.424 ns (at most 1)
    FAIL  sdc          22 of 23 items passed
          fail limits/shift: set_max_transition: not set on the design (at most 1)

The pins over the limit were the reset pins of registers without a reset,
which the scan flops tie high. The timing-driven placer had buffered those tie
nets into chains of up to twelve ``inv_1`` and ``buf_1`` cells, and the
layout tool takes a tie net as constant and reports no edge on it, so no
repair saw them. The grade now removes every buffer and inverter behind a tie
cell at placement (1,086) and ties each of the 5,146 loads to a tie cell of
its own. The shift mode lists ``constraints/lgc_148_slew.sdc`` beside the
released shift file.

Placement plan
--------------

With the drive bank, the controller box and the ``pix_valid`` tree, the
second run failed one item:

.. code-block:: text

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_rst_n
    PASS  drc          3 of 3 items passed, 1255 s
    figures: setup_slack_ns=0.18836 hold_slack_ns=0.12009

The placer had put its own buffer on ``apb_rst_n``, ``buffer_ports`` left the
port alone, and repair later removed that buffer. The first fix removed every
placer buffer that an input drove alone before ``buffer_ports``. It also took
the root of the ``pix_valid`` tree for one, so the tree was gone and
``pix_valid`` fell back to +0.57 ns at global route; the tree's four buffers
are now kept as built. A later layout had ``apb_rst_n`` on two placer
buffers, so the step now removes them wherever an input drives only placer
buffers.

Clock tree
----------

The SRAM read paths then had the least margin of any class in a trial run
(+0.288 ns on lane 1's coefficient bank B), and the SRAM clock pins arrived
only 0.02 to 0.17 ns before their read registers. The grade's tree step moves
each SRAM's clock pin up the tree, one buffer at a time, until it arrives
0.1 ns ahead of its read registers' mean at the slow corner on placement
estimates. Seven of the ten moved one level. The address and write-data paths
into the SRAMs have several nanoseconds of setup to spare, and their hold
only gains.

The third run passed every check but ``record`` (no row yet for the level) at
+0.166 ns, limited by lane 1's colour sum, and a run with ``--record`` on the
same layout passed; its rows were replaced by the last run's. Run place-148-1
found the two causes of the plan's lower margin: a read register drawn across
its SRAM, and repair that stopped at 0.05 ns on pessimistic estimates. The
read registers were fixed under their pins and the repair margins raised to
0.3 and 0.25 ns.

Result
------

The last run (``signoff run signoff/lgc_148.toml --record``) passed every
check and wrote the level's rows into ``runs/signoff.csv``.

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 97 s
    PASS  slack        39 of 39 items passed, 98 s
    PASS  ir           2 of 2 items passed, 344 s
    PASS  lvs          11 of 11 items passed, 434 s
    PASS  drc          3 of 3 items passed, 1209 s
    figures: bench_latency_cycles=11 bench_mpixel_per_s=297 synth_cells=34298
        die_area_um2=2.4251e+06 core_area_um2=2.3567e+06 cell_area_um2=6.1634e+05
        wire_length_um=2.5406e+06 power_mw=46.05 period_ns=6.734 setup_slack_ns=0.61321
        hold_slack_ns=0.099328 timed_endpoints=16150 exceptions=17 excepted_endpoints=1406
        max_delays_ns=34.006
    SIGNOFF PASS lgc_148: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - nets over 1.0 ns
     - 42 pins, worst 1.424 ns (first layout)
     - none
   * - ports meeting logic
     - ``apb_rst_n`` (second layout)
     - none
   * - ``pix_valid`` at global route
     - +0.57 ns, tree lost
     - +1.50 ns
   * - SRAM read, worst
     - +0.288 ns (trial run)
     - +0.613 ns
   * - worst setup, slow
     - +0.166 ns (third run)
     - +0.613 ns
   * - worst hold, fast
     - +0.112 ns (third run)
     - +0.099 ns

Path classes at sign-off (``make grade-signoff-classes``, slow corner):

.. list-table::
   :header-rows: 1

   * - class
     - slack
     - limiting stage
   * - SRAM read, worst (lane 1 interpolation R)
     - +0.613 ns
     - the SRAM's clock to read data, the whole 5.57 ns
   * - multiplier R2 to R3
     - +0.989 ns
     - a ``buf_1``, 0.35 of 4.85 ns
   * - colour sum R3 to R4
     - +0.796 ns
     - ``product_sum_r3`` clock to output, 0.51 of 5.28 ns
   * - interpolation R8 to R9
     - +1.137 ns
     - a ``buf_1``, 0.45 of 4.95 ns
   * - ``pix_valid``
     - +1.512 ns
     - lane 0's first clock gate, 0.23 of 0.70 ns
   * - drive outputs
     - +2.086 ns
     - a ``dlygate4sd3_1`` of hold repair, 0.83 of 1.26 ns
   * - crossings
     - +4.167 ns
     - a repair inverter, 0.49 ns

Every SRAM read is now the SRAM's own access, straight into a register under
its pin. Hold is +0.099 ns at the fast corner, from ``scan_in[2]`` into a
product register's scan input. Skew is 0.317, 0.213 and 0.187 ns at slow,
typical and fast, and every SRAM clock pin arrives at least 0.076 ns before
its read registers' mean at slow (own skew check). The worst SRAM pin edge is
0.356, 0.218 and 0.142 ns at slow, typical and fast, against the
Liberty's 0.595, 0.476 and 0.38 ns (``make grade-sram-pin-slew``). The first global route ends
with 20 tracks of overflow on 20 edges, all with free tracks, 18 of them on
Metal2 at the gap column's west edge; detailed routing ends with none.
