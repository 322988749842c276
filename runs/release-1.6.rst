release-1.6: the four-state check drives both interfaces
=========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
dcc4b4f, the release commit, with an empty build folder and an empty
``HOME``. Release 1.6 changes no RTL, constraint or layout. It changes the
four-state check, which now starts APB transfers and sends pixel pairs after
the resets, adds that check's bad inputs to ``make signoff``, and states in
the interface specification the port behaviour that it had left open or
stated twice (commit ccac59a, documents only). The run rebuilt all five
levels to GDS, wrote and read back their views, ran the sign-off command with
the release bars on the five levels (four at a time, the fifth starting when
the first had ended), and then the own checks, the four-state check's bad
inputs, the views check with its bad-model run and its lowered-row run, the
SRAM test and the worst path lists. It took 76 minutes 24 seconds on this
machine (15 cores), with two CI runs beside it for its first 24 minutes.
Synthesis and every layout step ran at 8 threads, the model sessions at 8,
the own checks at 4, the views check at four jobs and the SRAM test at 4
threads. The memory in use, sampled every 10 s, peaked at 38.0 GB of 47 GB
during sign-off. CPU time was not measured. The exit status was 0.

::

    SIGNOFF PASS lgc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lgc_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lgc_148: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lgc_148_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lgc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    peak memory in use during sign-off: 38.0 GB
    own checks passed: scan-shift four-state clock-skew topmetal2 check-power-sources check-spares   (each level)
    four-state-bad apb-busy rtl: fails as it must: apb_pready: unknown in 598 samples, first at 105.500 ns
    four-state-bad apb-busy netlist: fails as it must: apb_pready: unknown in 598 samples, first at 105.500 ns
    four-state-bad valid-pipe rtl: fails as it must: drv_valid: unknown in 24 samples, first at 63.630 ns
    four-state-bad valid-pipe netlist: fails as it must: drv_valid: unknown in 4 samples, first at 63.630 ns
    VIEWS COMPARE OPEN: 5 of 5 analyses within the limits or the rows of signoff/pending, 258 listed misses open, 0 rows with no miss   (lgc, lgc_revb)
    VIEWS COMPARE OPEN: 5 of 5 analyses within the limits or the rows of signoff/pending, 351 listed misses open, 0 rows with no miss   (lgc_148)
    VIEWS COMPARE OPEN: 5 of 5 analyses within the limits or the rows of signoff/pending, 346 listed misses open, 0 rows with no miss   (lgc_148_eco1)
    VIEWS COMPARE PASS: 5 of 5 analyses within the limits or the rows of signoff/pending, 0 listed misses open, 0 rows with no miss   (lgc_compact)
      FAIL pix_valid: setup +1.798 ns with the model, +1.777 ns flat: no row views/LEVEL/pix_clk covers it   (compact-check-views-bad, as it must)
      FAIL apb_paddr[10]: setup +8.490 ns with the model, +8.470 ns flat: 19.8 ps is beyond the 0.016 ns of row views/lgc_148/apb_clk   (grade-check-views-rows-bad, as it must)
    sram-test rtl: pass in 24 s
    sram-test netlist: pass in 79 s
    sram-test fault_stuck: fails as expected on lane_1.color[1].interp entry 173 bit 41 in 29 s
    sram-test fault_bridge: fails as expected on lane_0.coef_a entry 90 bit 40 in 27 s

All five reports say ``"release": true`` with nothing left unrun, and every
main figure of each level lay within 2% of ``runs/signoff.csv`` (record, 17 of
17 items each), so every sign-off figure is that of release 1.4. The sign-off
command has nothing pending; ``signoff/pending`` holds only the views check's
four rows, unchanged. The final DEFs keep their sha256 prefixes: ``lgc``
8f33682cfddd, ``lgc_revb`` 40f202fcfaa7, ``lgc_148`` 4c2434cff7ff,
``lgc_148_eco1`` eef3c0a3f0f3, ``lgc_compact`` 5e7690fda132.

The four-state check
--------------------

The check of release 1.5 held every input but the clocks and resets at 0,
``apb_psel`` and ``apb_penable`` among them. ``apb_pready``, ``apb_pslverr``
and ``apb_prdata`` are formed from the access term ``rst_n & psel &
penable`` of the APB slave, so they were 0 whatever the slave's state, and
half of the check could not fail. On a copy of the RTL whose APB slave has
``busy`` and ``finish`` without reset, the release-1.5 script (run from commit
6ee2f0a on that copy, with the same simulator, kit models and options as
``make four-state-rtl``) printed::

    four-state: PASS, 6 outputs known for 300 cycles of their clocks after reset

The pixel-side outputs were not forced in the same way: ``drv_valid``,
``drv_line_start`` and ``drv_frame_start`` are the R10 flag registers, and
the flags are qualified by valid as they enter R0, so an idle pair shifts
known zeros in but cannot hide an unknown register state during the eleven
cycles that it takes to reach R10 (the valid pipe without its reset failed
before and fails now). With idle pairs, however, they were never 1.

The check now (``scripts/four_state.py``):

- holds an ``ID`` read in its access phase through the APB reset, so that it
  is served at edge ``b+2``, the first edge the slave serves;
- then issues 13 transfers back to back, each setup phase in the cycle after
  the last completion: a ``BP`` read that waits for the link, ``STATUS``, a
  breakpoint write and read, a ``TEMP_BIN`` write and read, a table entry
  written in two halves and read back from both lanes, an unmapped read and a
  write to ``ID`` with a strobe low;
- sends pixel pairs from the first ``pix_clk`` edge, through the reset,
  valid in seven of every eight cycles, with a line start every 16 cycles and
  a frame start every 64;
- samples the six outputs a quarter and three quarters of a period after
  every rising edge of their clocks for 300 cycles from the first edge after
  their reset ends, the APB ones in every access-phase cycle among them;
- fails on an unknown sample, on an output never seen at both values
  (``apb_prdata``: zero and not zero), on fewer access-phase samples than
  the transfers need, or on a transfer that does not complete in the window.

``drv_data`` is not judged: it carries the tables' contents, which are
unknown until written. The table entry that the check reads back is the one
it wrote.

The ten runs of the release (RTL and final netlist of each level) gave the
same table, apart from the version in ``ID`` (``0x02`` on the ECO level)::

     # transfer                                         waits PSLVERR   PRDATA
     0 ID read held through the APB reset                   1       0 4c470108
     1 BP[0][1] read, waits for the link                    9       0 00000000
     2 STATUS read                                          0       0 00000000
     3 BP[1][2] write                                       6       0 00000000
     4 BP[1][2] read                                        6       0 00001234
     5 TEMP_BIN write                                       6       0 00000000
     6 TEMP_BIN read                                        6       0 00000005
     7 interpolation red entry 3 half 0 write               0       0 00000000
     8 interpolation red entry 3 half 1 write               7       0 00000000
     9 interpolation red entry 3 half 0 read, lane 0        8       0 89abcdef
    10 interpolation red entry 3 half 1 read, lane 1       10       0 00007654
    11 unmapped read                                        0       1 00000000
    12 ID write with a strobe low                           0       1 00000000
    13 STATUS read                                          0       0 00000000
    output             clock  samples  access  unknown    low   high  first unknown
    drv_valid        pix_clk      600       -        0     96    504  -
    drv_line_start   pix_clk      600       -        0    564     36  -
    drv_frame_start  pix_clk      600       -        0    592      8  -
    apb_pready       apb_clk      600     146        0    572     28  -
    apb_pslverr      apb_clk      600     146        0    596      4  -
    apb_prdata       apb_clk      600     146        0    590     10  -
    four-state: PASS, 6 outputs known and each seen at both values for 300 cycles of their clocks after the resets, 14 transfers completed

The check counts the held ``ID`` read's wait states from edge ``b``: its
one wait state is the cycle that ends at ``b+1``, ``PREADY`` is high in the
next, and the read completes at ``b+2``. The ``BP`` read's nine wait states include the
clear handshake after the resets.

Bad inputs (``make four-state-bad``, ``scripts/four_state_fault.py``, run by
``make signoff`` on revision A's RTL and final netlist, lines above):

- the APB slave's ``busy`` and ``finish`` without reset; in the netlist copy
  ``RESET_B`` of their two flops is tied high. ``apb_pready``, ``apb_pslverr``
  and ``apb_prdata`` are unknown in 598 of 600 samples from 105.5 ns, a
  quarter period after ``b+1``; the held ``ID`` read never completes and the other 13
  transfers are not reached;
- the valid pipe without reset; in the netlist copy ``RESET_B`` of its 11
  flops is tied high. ``drv_valid`` is unknown from 63.63 ns, in 24 samples
  in the RTL and 4 in the netlist. In the RTL copy the pipe holds its unknown
  state through the reset; in the netlist copy, where only the reset pin is
  tied, it shifts known pairs in from the first ``pix_clk`` edge, so fewer
  ranks are still unknown when the reset ends.

The target passes only when each of the four runs fails, and fails on the
output named (``apb_pready`` or ``drv_valid``). It was seen to fail itself on
its settings overridden on the command line to name ``apb_slave.staged`` as
the APB fault's register (the check then passed, since the pixel reset clears the staged
flag) and ``apb_pready`` as the valid pipe's output.

Not covered by the check: resets during operation (the bench runs them and
judges values), ``scan_mode`` high, and the shift mode.

CI
--

CI (``.ci/run``, which runs ``make test``) passed on a clean clone of dcc4b4f
with an empty ``HOME`` in 11 minutes 16 seconds, beside the release run,
and on f6a19be, the commit of this record, in 10 minutes 46 seconds. An
earlier start of the same command, meant for that clone, ran in the working
folder of the repository at the same commit, with its tree clean, and passed;
it is not counted. The four-state check needs the final netlists, so it stays
out of CI, as before.
