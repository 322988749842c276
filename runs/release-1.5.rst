release-1.5: the duty floor's models at their cause, and the views check's misses listed
========================================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
18f03b9, the release commit, with an empty build folder and an empty
``HOME``. Release 1.5 changes no layout. It rebuilds the clock arcs of every
output that reads another output from flat timing, which removes the ECO
level's 1.3 ns of pessimism at its duty-floor outputs, and lists the views
check's misses that stay as rows of ``signoff/pending``. The run rebuilt all
five levels to GDS, wrote and read back their views, ran the sign-off command
with the release bars on the five levels (four at a time, the fifth starting
when the first had ended), and then the own checks, the views check with its
bad-model run and its lowered-row run, the SRAM test and the worst path
lists. It took 67 minutes 18 seconds on this machine (15 cores), with CI's run
of the same commit beside it for its first 10 minutes. Synthesis and every
layout step ran at 8 threads, the model sessions at 8, the own checks at 4,
the views check at four jobs and the SRAM test at 4 threads. The memory in use,
sampled every 10 s, peaked at 38.5 GB of 47 GB during sign-off. CPU time was
not measured. The exit status was 0.

::

    SIGNOFF PASS lgc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lgc_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lgc_148: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lgc_148_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lgc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    peak memory in use during sign-off: 38.5 GB
    own checks passed: scan-shift four-state clock-skew topmetal2 check-power-sources check-spares   (each level)
    VIEWS COMPARE OPEN: 5 of 5 analyses within the limits or the rows of signoff/pending, 258 listed misses open, 0 rows with no miss   (lgc, lgc_revb)
    VIEWS COMPARE OPEN: 5 of 5 analyses within the limits or the rows of signoff/pending, 351 listed misses open, 0 rows with no miss   (lgc_148)
    VIEWS COMPARE OPEN: 5 of 5 analyses within the limits or the rows of signoff/pending, 346 listed misses open, 0 rows with no miss   (lgc_148_eco1)
    VIEWS COMPARE PASS: 5 of 5 analyses within the limits or the rows of signoff/pending, 0 listed misses open, 0 rows with no miss   (lgc_compact)
      FAIL pix_valid: setup +1.798 ns with the model, +1.777 ns flat: no row views/LEVEL/pix_clk covers it   (compact-check-views-bad, as it must)
      FAIL apb_paddr[10]: setup +8.490 ns with the model, +8.470 ns flat: 19.8 ps is beyond the 0.016 ns of row views/lgc_148/apb_clk   (grade-check-views-rows-bad, as it must)
    sram-test rtl: pass in 25 s
    sram-test netlist: pass in 68 s
    sram-test fault_stuck: fails as expected on lane_1.color[1].interp entry 173 bit 41 in 22 s
    sram-test fault_bridge: fails as expected on lane_0.coef_a entry 90 bit 40 in 24 s

All five reports say ``"release": true`` with nothing left unrun, and every
main figure of each level lay within 2% of ``runs/signoff.csv`` (record, 17 of
17 items each), so every sign-off figure is that of release 1.4. The sign-off
command has nothing pending; ``signoff/pending`` holds only the views check's
four rows below, whose keys have no colon, so the command takes no part in
them. The final DEFs keep their sha256 prefixes:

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

The duty floor's models
-----------------------

In release 1.4 the ECO level's models read its 18 duty-floor outputs (bits 0
to 2 of every duty) 0.5 to 1.3 ns worse than the layout: with the slow model,
``drv_data[0]`` read -0.258 ns at the 3.27 ns budget, against +1.034 ns flat
in the same wrapper. Every drive output's model has two arcs from the rising
edge of ``pix_clk``; on the floor outputs they lay 2.1 ns apart
(``drv_data[0]`` 2.890 and 4.982 ns at the first point), elsewhere within
3 ps.

Each floor output is a gate that reads the nets of 1 to 4 higher drive bits
of the same duty, which are outputs themselves, each driven by an
``sg13g2_buf_1``. The trials, all in the ECO level's slow model session on
the release-1.4 layout:

- **Other outputs' loads (the cause).** Timed flat with the read outputs at a
  total load of 0.3 pF, the largest load of ``sg13g2_buf_1``'s delay table,
  each floor output's latest arrival equals the model writer's late arc within
  10 ps (``make grade-views-reader-trial``, ``flow/views_reader_trial.tcl``):

  .. code-block:: text

      port           edge  early arc  late arc   flat early  constrained  top of axis
      drv_data[0]    rise      2.890     4.982        2.897        3.517        4.977
      drv_data[0]    fall      2.919     5.007        2.919        3.777        5.001
      drv_data[17]   rise      2.964     5.174        2.964        3.800        5.168
      drv_data[82]   fall      2.661     4.805        2.661        3.382        4.800

  The writer's early arc is the earliest flat arrival (within 6 ps), and its
  late arc the paths through the read outputs' nets with those outputs at the
  top of their drivers' axis, whatever load the constraints give them (20 fF).
  A Liberty arc cannot depend on another pin's load, so the writer bounds it.
  With 0.18 pF of pin load on the read outputs the same arrival was
  4.446/4.560 ns, between the two (all figures here without derates, as the
  model holds them).
- **The table of the gate that drives the port, and the net behind it as one
  lumped load.** Ruled out: the writer's tables of outputs that read no other
  output (``drv_data[3]``, ``drv_data[4]``) equal the flat arrivals at their
  own load points within 3 ps, and the floor outputs' early arcs, through the
  same output gate, within 6 ps.
- **The order in which the writer builds its arcs.** Ruled out on a scratch
  netlist of three registers and three outputs, one reading another, made in
  the session and not kept: naming the
  reading output first or last gave the same tables, and the late arc moved
  with the read output's driver (``sg13g2_buf_1`` or ``sg13g2_buf_8``, whose
  table ends at 2.4 pF), not with the constraints.
- **Derates.** The writer's tables hold no derate (``drv_data[4]`` 2.602 ns
  at its first point, against 2.732 ns flat with the constraints' 5%); the
  model's reader applies the constraints' derates again.

The fix is in the models' generation, for every level (``flow/reader_arcs.tcl``
and ``scripts/model_bounds.py``, run in each model session):

- Outputs whose fan-out from another output's net reaches them are found by
  tracing; only the ECO level has any (the 18 floor outputs).
- Each is timed flat in the model's own session, at every point of its
  tables (clock slew 0 to 1.0 ns, load from its own pin capacitance to
  0.3 pF), without the derates, with every other output at its constrained
  load. The latest arrival replaces the larger arc, the earliest the smaller.
  The transition tables are the writer's.
- The step stops where a path to such an output starts at an input port,
  whose budget no clock arc can hold (seen on ``apb_prdata[5]``, named as a
  test).

With the fixed models the floor outputs read within 3.0 ps optimism and
1.2 ps pessimism of flat, in every mode and corner. With the slow model every
drive output reads positive slack at the 3.27 ns budget; the worst is
``drv_data[17]``, +0.805 ns with the model and +0.805 ns flat (sign-off,
which times the block alone: +0.815 ns). The floor's arcs hold while the
outputs it reads carry their constrained load; the integration notes say so.

Views check, before and after
-----------------------------

Worst optimism and pessimism over every port's setup and hold slack, model
less flat, in picoseconds. The APB read arcs read at most 2 ps worse and
never better than flat. Before is release 1.4; after is this run.

.. list-table:: The grade's ECO level (``lgc_148_eco1``): before FAIL (66 ports at func slow), after OPEN (346 misses under its row)
   :header-rows: 1

   * - mode, corner
     - optimism, before / after
     - pessimism, before / after
     - cause
   * - func slow
     - +20 / +20 ``apb_prdata[6]`` hold
     - -1,292 ``drv_data[0]`` setup / -24 ``apb_paddr[2]`` hold
     - the ``apb_clk`` input net (131 fF) as a lumped pin; before, the
       floor's late arcs with the read outputs at 0.3 pF
   * - func typ
     - +17 / +17 ``scan_out[7]`` hold
     - -815 ``drv_data[0]`` / -21 ``apb_paddr[2]`` hold
     - the same
   * - func fast
     - +15 / +15 ``apb_pwrite`` setup
     - -508 ``drv_data[32]`` / -17 ``apb_pstrb[1]`` hold
     - the same
   * - shift slow
     - +20 / +20 ``apb_prdata[6]`` hold
     - -1,292 ``drv_data[0]`` / -24 ``apb_paddr[2]`` hold
     - the same
   * - shift fast
     - +15 / +15 ``apb_pwrite`` setup
     - -508 ``drv_data[32]`` / -17 ``apb_pstrb[1]`` hold
     - the same

The other four levels have no output that reads another, so the new step
changes nothing in their models; their figures equal release 1.4's (tables
in the release-1.4 record), and only the verdicts change:

.. list-table::
   :header-rows: 1

   * - level
     - worst optimism, func slow / typ / fast, shift slow / fast
     - worst pessimism, the same
     - verdict before / after
   * - ``lgc``, ``lgc_revb``
     - +16 / +14 / +11, +16 / +11 (``apb_clk``; 16.1 ps at ``scan_in[7]``)
     - -20 / -16 / -13, -25 / -13
     - FAIL (53 ports at func slow) / OPEN (258 misses under the row)
   * - ``lgc_148``
     - +20 / +17 / +15, +20 / +15 (``apb_clk``; 20.2 ps at ``apb_prdata[6]``)
     - -24 / -21 / -17, -24 / -17
     - FAIL (67) / OPEN (351)
   * - ``lgc_compact``
     - +7 / +6 / +5, +7 / +5
     - -16 / -11 / -8, -128 / -8
     - PASS / PASS

A miss counts once for each port, kind, mode and corner. No port of
``pix_clk`` read more than 6 ps better on any level.

Rows of ``signoff/pending``
---------------------------

.. code-block:: text

    views/lgc/apb_clk            0.017 ns of optimism at most, at the ports timed against apb_clk (worst scan_in[7] setup, func slow, 16.1 ps): ...
    views/lgc_revb/apb_clk       0.017 ns ... (worst scan_in[7] setup, func slow, 16.1 ps): ...
    views/lgc_148/apb_clk        0.021 ns ... (worst apb_prdata[6] hold, func slow, 20.2 ps): ...
    views/lgc_148_eco1/apb_clk   0.021 ns ... (worst apb_prdata[6] hold, func slow, 20.2 ps): ...

Each figure is the level's worst measured optimism rounded up to the
picosecond, and each row gives the cause: the models hold the ``apb_clk``
input net (109 fF in revisions A and B, 131 fF in the grade) as one lumped
pin load. The layouts are frozen, so these misses stay.

The check was seen to fail on a row set below what it measures: the grade's
timing results judged again against its row lowered by 5 ps, to 0.016 ns
(``make grade-check-views-rows-bad``, which passes only when that judgement
fails)::

    views/lgc_148/apb_clk 0.016 ns of optimism at most, ...
    VIEWS COMPARE FAIL: 2 of 5 analyses within the limits or the rows of .../pending_lowered, 190 listed misses open, 0 rows with no miss
      FAIL apb_paddr[10]: setup +8.490 ns with the model, +8.470 ns flat: 19.8 ps is beyond the 0.016 ns of row views/lgc_148/apb_clk
      FAIL apb_paddr[11]: setup +8.692 ns with the model, +8.673 ns flat: 19.4 ps is beyond the 0.016 ns of row views/lgc_148/apb_clk

161 misses lay beyond the lowered figure; the func fast and shift fast
analyses, whose worst is 15 ps, stayed open under it.

The integration notes derive the extra ``apb_clk`` uncertainty at the block's
ports from these figures: the worst measured optimism plus 5 ps, rounded up
(22 ps for revisions A and B, 26 ps for the grade and its ECO level, 13 ps for
the derivative). The margin covers the top level's driver: with
``sg13g2_buf_2`` or ``sg13g2_buf_8`` on every input of the wrapper instead of
``sg13g2_buf_4``, the grade's worst ``apb_clk`` optimism was 18 and 21 ps at
slow and 14 and 13 ps at fast (a trial on the release-1.4 views, func mode
only).

CI
--

CI (``.ci/run``, which runs ``make test``) passed on a clean clone of 18f03b9
with an empty ``HOME`` in 9 minutes 52 seconds, beside the release run, and
on ae5cbb6, the commit of this record, in 8 minutes 49 seconds. The
views check and the SRAM test need routed layouts or take minutes, so they
stay out of CI, as before.
