Verification
============

The block is verified at its ports against a bit-exact reference model, and
its layout is judged by the sign-off command. This note lists the bench runs
and the project's own checks, and the bad input on which each own check was
seen to fail.

Bench
-----

The self-checking testbench (``tb/lgc_tb.sv``) instantiates ``lgc`` once and
checks every output in every cycle against the model
(``model/lgc_model_pkg.sv``). Stimulus is generated in the bench from fixed
seeds. All ten runs take about 3 s in Verilator and 14 s in the simulator.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - valid every cycle with loaded tables; ``FIGURE mpixel_per_s`` 275.03 and
       ``FIGURE latency_cycles`` 11; the activity for power
   * - ``tables``
     - load and read-back of every SRAM of both lanes, with accesses in
       single-cycle gaps between valid pairs
   * - ``search``
     - targets below, at and above each breakpoint, breakpoints not ascending,
       and a model sweep at 8, 12 and 16 segments
   * - ``extremes``
     - zero and full-scale components, saturation both ways, negative
       coefficients, duty clamping
   * - ``rewrite``
     - table, breakpoint and bin writes during video with one free cycle a
       line, against the old and new value rule
   * - ``staging``
     - staged halves, unmatched and refused halves, a reset between halves
   * - ``resets``
     - each reset alone in mid-traffic, in every cycle of a table write and
       of a crossing transfer, and both together; both lanes read back
   * - ``reset_start``
     - minimum-length resets from a random start, and an access on each port
       at the first accepted edge
   * - ``stopped``
     - accesses with ``pix_clk`` stopped, with the pixel reset held, during a
       stream without gaps, and an APB reset while ``pix_clk`` is stopped
   * - ``latency``
     - random valid with line and frame starts; alignment of valid, flags and
       data, and held drive data while ``drv_valid`` is low

The 148.5 MHz grade runs the same bench unchanged, at 6.734 ns through its own
design description (``designs/lgc_148.json``). All ten runs pass there, and
``workload`` gives 297.00 Mpixel/s and a latency of 11 cycles.
The compact derivative has the released RTL and clocks, so its sign-off runs
the bench through the released design description at 7.272 ns, with the same
results as revision A: 275.03 Mpixel/s and a latency of 11 cycles.

Every run also counts the wait states of each ``BP``, ``TEMP_BIN``, table half
1 and table read access that starts with both clocks running, both resets
released and the link known up (from a ``STATUS`` read), and fails with an
assertion error when the count is outside the bounds of the interface
specification, section "APB transfers". For table accesses the bench adds
one ``pix_clk`` period for each edge at which a valid pair held the SRAM's
address rank during the transfer. In a free slot the runs measured 6 wait
states for ``BP`` and ``TEMP_BIN``, 6 to 7 for half 1 writes and 7 to 8 for
table reads, which are the bounds at the nominal clocks. The check was seen
to fail in all ten runs with the upper bound lowered by one, and again with
the lower bound raised by one.

The simulator also runs ``reset_start`` from a random two-state start of the
whole design. The checker was seen to fail with a rounding constant of 2047
in place of 2048 in the model (30 errors in ``workload``). Coverage is 100%
of lines and branches. Mutants, in the mutant run of commit 98c00d1: 29 of
30 over all modules and 17 of 20 in control logic are caught. The mutant
that sends the request one ``apb_clk`` cycle later now fails ``rewrite`` on
the wait-state bound. The four survivors are listed in the README.

Level ``lgc_148_eco1``
----------------------

The level's RTL and model are the released ones with the patches of
``eco/lgc_148_eco1/`` applied, which ``make eco1-sources`` does in
``build/lgc_148_eco1/``. The model patch adds the duty floor after the clamp
and returns version ``0x02``, so the locked bench judges every pair and every
``ID`` read of its ten runs by the level's specification. It runs unchanged
through the level's design description (``designs/lgc_148_eco1.json``) at
6.734 ns. All ten runs pass, with 297.00 Mpixel/s and a latency of 11 cycles.

The level has a bench of its own, ``eco/lgc_148_eco1/lgc_floor_tb.sv`` (top
``lgc_floor_tb``), named as an extra bench in its sign-off configuration. In
every cycle it checks each leaving pair and its flags against the patched
model, and while ``drv_valid`` is low it checks that ``drv_data`` holds the
last pair's word with the floor applied. Independently of the model, no duty
of 1 to 3 may ever appear on ``drv_data``. ``ID`` must read ``0x4C470208``
with no wait state.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``floor``
     - identity coefficients in bands 0 to 15, breakpoints every 128 and one
       interpolation entry per segment, so that an input ``x`` below 256 gives
       a duty of ``D + x - Y/4`` before the clamp in most segments. Two sweeps
       take each of the six subpixels through every input, first with a pair
       in every cycle, then with one to three idle cycles after each pair. The
       run fails unless every subpixel has met every duty class below, both
       leaving and held. ``ID`` is read during the stream and once through an
       APB reset. With the pixels idle, another slave's transfers (``PSEL``
       low) must get no answer and write nothing, and pixel-domain accesses
       after an APB reset with ``pix_clk`` stopped must each take the full
       timeout
   * - ``random``
     - near-identity coefficients, interpolation entries with small base
       duties near the floor, with slopes over all 18 bits, or with
       luminances anywhere, and 1,500 pairs with random gaps

The duty classes are judged on the duty before the clamp. The table gives the
fewest hits of any subpixel in the ``floor`` run of ``make eco1-function`` on
commit b09228b (held data counts once per idle cycle):

.. list-table::
   :header-rows: 1

   * - duty before the clamp
     - pairs leaving
     - held cycles
   * - 0, 1, 2, 3
     - 6, 8, 12, 14
     - 5, 6, 9, 10
   * - 4, 5
     - 12, 14
     - 9, 12
   * - 4094, 4095
     - 2, 2
     - 1, 1
   * - below 0, above 4095
     - 76, 114
     - 66, 104
   * - 1 to 3 from a negative delta
     - 22
     - 18

Both runs pass in Verilator and in the simulator (``make eco1-bench-verilator``
and ``make eco1-bench``). In Verilator they take 0.08 s and 0.05 s, against
3.4 s for the ten runs of the locked bench. On the released RTL, which has no
floor and reads version ``0x01`` (``FLOOR_RTL=released``), both runs fail in
both simulators: ``floor`` with 801 errors in Verilator and 803 in the
simulator, ``random`` with 386 and 170. The first errors are the ``ID`` read
(``0x4C470108``) and a duty of 1 leaving lane 0 red.

On the patched RTL synthesized at 6.734 ns (``make eco1-synth``, 34,456
cells), sign-off's gatesim check passes all ten runs of the locked bench from
three random starts and from all ones. That check runs the design's bench
alone, so we built the floor bench on the same flattened netlist with the same
Verilator options, and both runs pass from the same four starts. At release
1.2 sign-off's gatesim ran the locked bench on the ECO's final netlist too,
and passed (run release-1.2). The floor bench has not been run on the final
netlist.

Sign-off's bench check also runs the design's bench alone. The extra bench runs
under coverage and mutants, where every run must also pass with no mutant on.
The figures of ``make eco1-function`` on commit b09228b:

.. list-table::
   :header-rows: 1

   * - check
     - both benches
     - locked bench alone, as at a release
   * - lines, branches
     - 100% (221 of 221), 100% (104 of 104)
     - 100%, 100%
   * - mutants over all modules
     - 29 of 30 (2 proved equivalent, 1 set aside)
     - 29 of 30
   * - mutants in control logic
     - 17 of 20 (1 set aside)
     - 17 of 20

The extra bench does not count at a release, so the bars are met there by the
locked bench alone. We also ran that case with a copy of the configuration
without the extra bench, and got the same figures. The four survivors of the
default draw are those of the release, all in the APB slave:

* the strobe and target decode flops changed while an access waits. This
  shows only to a master that changes ``PADDR`` or ``PSTRB`` within a
  transfer or starts an access phase without a setup phase, which the
  interface excludes;
* ``finish_data`` loaded in every cycle but the acknowledged one, and
  ``acknowledged`` forced in ``link_ready``. These change nothing at the ports
  by argument. The read word is stable from before the acknowledge until the
  next request, and the acknowledge matches the request whenever the link is
  up and no timed-out request is pending.

Other draws (``signoff run signoff/lgc_148_eco1.toml --only mutants --seed N``,
same commit) found four more survivors, which the floor bench now catches:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules, both benches
     - control, both benches
     - all, control, locked bench alone
   * - 2
     - 30 of 30
     - 19 of 20
     - 28, 19
   * - 3
     - 29 of 30
     - 19 of 20
     - 29, 19
   * - 4
     - 29 of 30
     - 20 of 20
     - 29, 18

The four are a partial product bit of lane 1's green multiply-add, caught by
``random`` through its wide slopes; the APB reset synchronizer's second stage
without its reset, caught by the ``ID`` read through an APB reset; ``PSEL``
dropped from the access term, caught by another slave's transfers; and the
timeout marking a request that was never issued, caught by the second access
after an APB reset with ``pix_clk`` stopped. What these draws leave is of the
kinds above, or changes nothing at the ports by argument: ``decode_bin`` and
``decode_status`` changed while an access waits, the read word register of
lane 1 loaded in every cycle (the holding register takes the word one edge
after it is registered, before the next load changes it), and
``decode_target[2]`` stored inverted (it is only compared with a copy of
itself, stored the same way).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - seen to fail on
   * - ``scan_shift.py``
     - every chain shifts a pattern by exactly its length
     - two flops of chain 3 with their scan inputs swapped, and chain 3 cut
   * - ``four_state.py``
     - no control output unknown after minimum-length resets, RTL and netlist:
       an ``ID`` read held through the APB reset and 13 transfers after it,
       pixel pairs from the first edge; the six outputs sampled twice a
       cycle for 300 cycles, each known and seen at both values, every
       transfer complete
     - ``make four-state-bad`` (``scripts/four_state_fault.py``): the APB
       slave's ``busy`` and ``finish`` without reset (``apb_pready``,
       ``apb_pslverr`` and ``apb_prdata`` unknown in 598 of 600 samples, the
       held ``ID`` read never completes) and the valid pipe without reset
       (``drv_valid`` unknown), each in the RTL and in revision A's final
       netlist
   * - ``clock_skew.py``
     - pix_clk skew within 0.6 ns at slow, typical and fast; for the grade
       and the compact derivative (``--sram-before-r2``) also each SRAM's clock pin no later than the
       mean arrival at its 48 or 60 read registers at slow
     - one leaf buffer's input moved to the clock root (1.698 ns at slow);
       0.1 ns added on the clock net of lane 0's coefficient bank A, which
       then arrived 0.031 ns after its read registers' mean
   * - ``check_topmetal2.py``
     - no shape on TopMetal2
     - one TopMetal2 box added to a copy of the GDS
   * - ``check_floorplan.py``
     - utilization, keep-outs, pin sides, macro orientation, region density,
       chains and layers on the placed design; for the grade the fixed die,
       at most 57% utilization and every pin at revision B's position
       (``eco/pins_revb_positions.txt``, written by ``make pin-positions``);
       for the compact derivative its fixed die, 62.0 +- 0.5% utilization,
       the gap column and corridor widths and every pin at its own position
       (``flow/lgc_compact/pin_positions.txt``)
     - a copy of the placed DEF with one macro turned; for the grade one pin
       moved by 0.48 um, a die 3.78 um taller in the reference, a core
       without its top rows (58.77%) and a damaged reference file; for the
       compact derivative settings asking 60.0% utilization and a 220 um
       corridor (62.01% and 212.32 um failed)
   * - ``flow/check_stage.tcl``
     - constraints complete, macros legal, supplies connected on the placed
       stage
     - a constraint naming a missing port, and a macro moved onto another;
       in CI it also caught the grade's four ``pix_valid`` tree buffers
       without supplies
   * - equivalence (``make equiv``)
     - the netlist equals the RTL
     - one gate of a netlist copy changed from NAND to NOR
   * - ``power_sources.py`` (``make check-power-file``, ``check-power-sources``)
     - the committed IR-drop feed points equal the generated ones, and each
       lies on a TopMetal1 strap of its net in the routed DEF
     - an edited point in the committed file, a strap offset moved by
       25.2 um (444 of 444 VDD points off their straps), a wrong die size
       and a missing DEF
   * - ``flow/views_check.tcl``
     - every view of a level reads back, the five models hold the abstract's
       pins, and every port of the level's pin order lies on its edge in
       that order
     - revision B's views against the earlier pin order (53 ports out of
       place)
   * - ``flow/views_sdc_check.tcl`` (in ``make views``)
     - each plain SDC of a level is read by the static timing analyzer on
       the hand-off netlist with no warning and finds both clocks
     - a copy of the derivative's ``lgc.sdc`` with ``pix_rst_n`` spelled
       ``pix_reset_n`` (three warnings: port not found, and no valid object
       for ``-from``)
   * - ``scripts/views_compare.py`` (``make check-views``,
       ``grade-check-views``, ``compact-check-views``)
     - each level's models against a flat timing of its layout, port by port
       and arc by arc, in the functional mode at slow, typical and fast and
       in shift at slow and fast: no port or APB read arc more than 10 ps
       better with the model, none timed in one run only, and every input
       pin's capacitance within 5% or 0.5 fF of the flat net's load; a miss
       of optimism under a row ``views/LEVEL/CLOCK`` of ``signoff/pending``
       and within its figure is reported as open
     - the derivative's slow model with the setup check of ``pix_valid``
       20 ps faster (``make compact-check-views-bad``, which passes only when
       the check fails there): ``FAIL pix_valid: setup +1.798 ns with the
       model, +1.777 ns flat``, in the functional mode at slow alone; and
       the grade's timing results judged against its row with the figure
       5 ps lower, 0.016 ns for 0.021 (``make grade-check-views-rows-bad``,
       which passes only when that judgement fails): ``FAIL apb_paddr[10]:
       setup +8.490 ns with the model, +8.470 ns flat: 19.8 ps is beyond the
       0.016 ns of row views/lgc_148/apb_clk``, one of 161 such lines
       (run release-1.5)
   * - ``flow/reader_arcs.tcl`` with ``scripts/model_bounds.py`` (in ``make
       views``)
     - the clock arcs of each output that reads another output are rebuilt
       from flat timing at the model's own table points; the same timing
       reproduced the model tool's tables within 3 ps for ``drv_data[3]``
       and ``drv_data[4]``, which read no other output
     - a named output whose fan-in starts at an input port (``apb_prdata[5]``,
       with the APB read path): the rebuilt arc would hold the input budget,
       and the step now stops there (run release-1.5)
   * - ``tb/lgc_sram_tb.sv`` (``make sram-test``, ``sram-test-netlist``)
     - the production march of all ten SRAMs over APB, with every read word
       of both lanes compared, passes on the RTL (about 20 s) and on revision
       A's final netlist (about a minute): 153,600 transfers and 1,281,477
       ``apb_clk`` cycles
     - a stuck-at-0 cell (lane 1 green interpolation table, entry 173, bit
       41) and a bridge that pulls bit 40 of bank A entry 90 high with bit 8,
       each injected into the RTL's SRAM model (``make sram-test-fault``,
       which passes only when each run fails and names that cell alone); only
       the 32-column stripe finds the bridge
   * - ``worst_paths.py`` (``make worst-paths``)
     - lists the worst setup and hold paths from the sign-off reports for
       the run records
     - a missing report and a report without paths
   * - ``path_classes.py`` (``make signoff-classes``, and the layout flow's
       class reports)
     - lists the worst setup path of each budget class for the run records
     - a report whose sections held no path
   * - ``flow/sram_slew.tcl`` (``make sram-pin-slew``)
     - lists the worst edge at any SRAM pin at each corner beside the
       Liberty's pin limit, for the release record
     - a missing sign-off netlist; it also stops when it finds no SRAM pin
       or no limit
