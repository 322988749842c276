release-1.4: hand-off views checked against the layouts, and the SRAM test
=========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
db167dc, the release commit, with an empty build folder and an empty
``HOME``. Release 1.4 changes no layout. It adds plain SDC and scan shift
timing models to every level's views, the check of each level's models against
its layout, and the production test of the ten SRAMs. The run rebuilt all five
levels to GDS, wrote and read back their views, ran the sign-off command with
the release bars on the five levels (four at a time, the fifth starting when
the first had ended), and then the own checks, the views check with its
bad-model run, the SRAM test and the worst path lists. It took 59 minutes 46
seconds on this machine (15 cores), with CI's run of the same commit beside it
for its first 9 minutes. Synthesis and every layout step ran at 8 threads, the
own checks at 4, the views check at four jobs and the SRAM test at 4 threads.
The memory in use, sampled every 10 s, peaked at 38.4 GB of 47 GB during
sign-off. CPU time was not measured. The exit status was 2, because the views
check fails on four levels (below)::

    SIGNOFF PASS lgc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lgc_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lgc_148: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lgc_148_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lgc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    peak memory in use during sign-off: 38.4 GB
    own checks passed: scan-shift four-state clock-skew topmetal2 check-power-sources check-spares   (each level)
    VIEWS COMPARE FAIL: 0 of 5 analyses within the limits   (lgc, lgc_revb, lgc_148, lgc_148_eco1)
    VIEWS COMPARE PASS: 5 of 5 analyses within the limits   (lgc_compact)
      FAIL pix_valid: setup +1.798 ns with the model, +1.777 ns flat   (compact-check-views-bad, as it must)
    sram-test rtl: pass in 24 s
    sram-test netlist: pass in 77 s
    sram-test fault_stuck: fails as expected on lane_1.color[1].interp entry 173 bit 41 in 22 s
    sram-test fault_bridge: fails as expected on lane_0.coef_a entry 90 bit 40

All five reports say ``"release": true`` with nothing left unrun, and every
main figure of each level lay within 2% of ``runs/signoff.csv`` (record, 17 of
17 items each), so every sign-off figure is that of release 1.3. Nothing is
pending. The final DEFs keep their sha256 prefixes:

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

Views
-----

Every level now has ``lgc_shift_slow.lib``, ``lgc_shift_fast.lib`` and
``lgc_shift.sdc`` beside its functional set, and both SDC files are plain. The
read-back (``reports/views_check.rpt``) passed its 17 items on each level,
among them the five models' pins against the abstract and each plain SDC read
by the static timing analyzer with no warning::

    PASS   lib_shift_slow     lgc_shift_slow.lib: 285 pins, 285 in the abstract
    PASS   sdc_shift          lgc_shift.sdc: clock periods 40.0 ns
    PASS   plain_sdc          lgc.sdc read back with no warning: SDC READ lgc.sdc: clocks apb_clk pix_clk, 285 of 285 ports timed

Model against layout
--------------------

Worst optimism and pessimism of each level's models, model less flat over
every port's setup and hold slack, in picoseconds. The APB read arcs were
within 1 ps optimism and 2 ps pessimism everywhere. The causes are explained
in the integration notes, section "Model accuracy".

.. list-table:: Revisions A and B (``lgc``, ``lgc_revb``, the same figures): FAIL, 53 ports at func slow
   :header-rows: 1

   * - mode, corner
     - worst optimism
     - worst pessimism
     - cause
   * - func slow
     - +16 ``scan_out[7]`` hold
     - -20 ``scan_out[7]`` setup
     - the ``apb_clk`` input net (109 fF) as a lumped pin
   * - func typ
     - +14 ``scan_out[7]`` hold
     - -16 ``apb_pwrite`` hold
     - the same
   * - func fast
     - +11 ``apb_pwrite`` setup
     - -13 ``scan_out[7]`` setup
     - the same
   * - shift slow
     - +16 ``scan_out[7]`` hold
     - -25 ``apb_rst_n`` setup
     - the same; reset tables with ideal clocks
   * - shift fast
     - +11 ``apb_pwrite`` setup
     - -13 ``scan_out[7]`` setup
     - the apb_clk net

.. list-table:: The grade (``lgc_148``): FAIL, 67 ports at func slow
   :header-rows: 1

   * - mode, corner
     - worst optimism
     - worst pessimism
     - cause
   * - func slow
     - +20 ``apb_prdata[6]`` hold
     - -24 ``apb_paddr[2]`` hold
     - the ``apb_clk`` input net (131 fF) as a lumped pin
   * - func typ
     - +17 ``scan_out[7]`` hold
     - -21 ``apb_paddr[2]`` hold
     - the same
   * - func fast
     - +15 ``apb_pwrite`` setup
     - -17 ``apb_pstrb[1]`` hold
     - the same
   * - shift slow
     - +20 ``apb_prdata[6]`` hold
     - -24 ``apb_paddr[2]`` hold
     - the same
   * - shift fast
     - +15 ``apb_pwrite`` setup
     - -17 ``apb_pstrb[1]`` hold
     - the same

.. list-table:: The grade's ECO level (``lgc_148_eco1``): FAIL, 66 ports at func slow
   :header-rows: 1

   * - mode, corner
     - worst optimism
     - worst pessimism
     - cause
   * - func slow
     - +20 ``apb_prdata[6]`` hold
     - -1,292 ``drv_data[0]`` setup
     - the apb_clk net; the model tool's arcs through the drive nets that
       the duty floor reads back (18 outputs listed)
   * - func typ
     - +17 ``scan_out[7]`` hold
     - -815 ``drv_data[0]`` setup
     - the same
   * - func fast
     - +15 ``apb_pwrite`` setup
     - -508 ``drv_data[32]`` setup
     - the same
   * - shift slow
     - +20 ``apb_prdata[6]`` hold
     - -1,292 ``drv_data[0]`` setup
     - the same
   * - shift fast
     - +15 ``apb_pwrite`` setup
     - -508 ``drv_data[32]`` setup
     - the same

.. list-table:: The compact derivative (``lgc_compact``): PASS
   :header-rows: 1

   * - mode, corner
     - worst optimism
     - worst pessimism
     - cause
   * - func slow
     - +7 ``scan_out[7]`` hold
     - -16 ``pix_rst_n`` setup
     - the apb_clk net (77 fF); reset tables with ideal clocks
   * - func typ
     - +6 ``scan_out[7]`` hold
     - -11 ``apb_pwrite`` hold
     - the apb_clk net
   * - func fast
     - +5 ``scan_out[7]`` hold
     - -8 ``apb_pwrite`` hold
     - the same
   * - shift slow
     - +7 ``scan_out[7]`` hold
     - -128 ``apb_rst_n`` setup
     - reset tables with ideal clocks (listed)
   * - shift fast
     - +5 ``scan_out[7]`` hold
     - -8 ``apb_pwrite`` hold
     - the apb_clk net

Every failing port is an APB port or chain 7's scan port, all clocked by
``apb_clk``, and no port of ``pix_clk`` reads more than 6 ps better with the
model. With an ideal clock edge at the clock pins instead of the driver, the
same models matched flat timing within 1.4 ps on every input (a trial on
revision B at slow), so the error is the driver's delay into the lumped
``apb_clk`` pin (0.2198 ns against 0.2091 ns through the routed net) and the
arcs' ramp at that pin. The layouts are frozen in this release, so the model
keeps it, and the integration notes ask the top level for 20 ps of extra
uncertainty on ``apb_clk`` at the block's ports.

Before the release, two causes were removed, one in the models' generation
and one in the check's flat run (trials on revision B and the derivative):

- The reset pins read 1.4 ns better with a model written with the tree, whose
  setup check folds in the clock latency that the reset bound ignores. Their
  setup tables now come from an ideal-clock model, and the top level bounds
  the pins; the reset pins now read at most 4 ps better and at most 128 ps
  worse than flat.
- Coupling capacitance between the drive nets was partly lost when the SPEF
  was read at the wrapper (13.9 against 22.8 fF on ``drv_data[44]`` of the
  derivative, 33 ps of hold optimism); the flat run keeps the coupling.

The wrapper drives each input through an ``sg13g2_buf_4`` cell rather than a
``set_driving_cell`` on its port, as a top level does. It moved the
``apb_clk`` error between the driver and the arcs but left its sum of 16 ps
at slow in revision B unchanged.

SRAM test
---------

The march passed on the RTL (24 s) and on revision A's final netlist (77 s),
with the same figures in both::

    SRAMs tested: 10 (2 lanes, banks A and B, interpolation red, green and blue)
    entries tested: 256 of each SRAM, 51200 words compared
    bits tested: 504 columns x 256 entries = 129024 bits
    APB transfers in the march: 153600 (25600 half 0 writes, 25600 half 1 writes, 102400 reads), 0 refused
    apb_clk cycles in the march: 1281477
    tester time at 50 MHz APB: 1281477 x 20 ns = 25.629540 ms

With every access at the upper wait-state bound of the interface
specification the march takes 26.11 ms. Bank A's columns 63:60 and bank B's
63:48 (10,240 bits) are tied low and never read; the integration notes, section
"Test", list what else stays untested.

CI
--

CI (``.ci/run``, which runs ``make test``) passed on a clean clone of db167dc
with an empty ``HOME`` in 8 minutes 58 seconds, and on ce226e2, the commit of
this record, in 9 minutes 11 seconds. The views check and the SRAM
test need routed layouts or take minutes, so they stay out of CI.
