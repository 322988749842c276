Design review
=============

The plan was reviewed against the statement of work before any design work,
by reading it with concrete cases: area and pin counts against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and the
block's own hazards. A second review of the plan then looked at the crossing
and its resets. Each finding below was shown with a failing case, the plan
was changed, and a test or run covers it. Runs are named by the bench's
plusargs (``+test=NAME``) or by the make target or run record.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An input register plus eleven stage registers made twelve ranks, so a
       pair sampled at edge k reached the receiver at k+12, and an 11-flop
       valid chain ran one cycle ahead of its data.
     - high
     - Latency counted in ranks from port to port, R0 to R10. The final add,
       rounding and clamp share C10.
     - ``+test=latency`` and ``+test=workload`` (``FIGURE latency_cycles``,
       valid, flags and data checked against one sampling edge)
   * - 2
     - A table slot granted on the valid bit of the SRAM's read stage: with
       valid 1, 0, 1 a write took the next pair's SRAM edge, and a read was
       lost because the valid-gated pin register did not load.
     - medium
     - Slot granted on the rank that drives the SRAM address (R0, R5). The
       pin register opens for a table read, the holding register loads one
       edge later.
     - ``+test=tables`` (reads and writes in single-cycle gaps, every output
       pair checked by the model)
   * - 3
     - With "largest i with bp[i] at or below the target, else 0",
       breakpoint 0 never changes an output, so 42 flops and six comparators
       did nothing.
     - medium
     - SEGMENTS-1 breakpoints a color, numbered 1 to SEGMENTS-1.
     - ``+test=search`` (below, at and above each breakpoint; model sweep at
       8, 12 and 16 segments)
   * - 4
     - ``apb_rst_n`` asserted 0.3 ns before the SRAM edge of a table write
       cleared asynchronously reset enable flops inside one lane's setup
       window and after the edge in the other, so the lanes' copies differed.
     - high
     - The other domain's reset acts through a synchronizer on a clock
       edge. The flops that drive SRAM and breakpoint write enables take a
       synchronous reset, and one flop drives both lanes.
     - ``+test=resets`` (each reset alone and both together in every cycle
       of a table write and of a crossing transfer, then both lanes read
       back and compared)
   * - 5
     - With ``pix_clk`` stopped, ``pix_rst_n`` held, or a stream without
       gaps, a table access never got a slot and PREADY stayed low for ever.
     - medium
     - Timeout of 1,024 wait states ends the access with PSLVERR. The pixel
       reset state comes from its synchronizer, and later accesses are
       refused until the acknowledge returns.
     - ``+test=stopped``
   * - 6
     - The first APB transfer after ``apb_rst_n`` rose fell inside the reset
       synchronizer's delay, and either completed with no effect or was never
       answered.
     - medium
     - PREADY low while the synchronized reset is active; the slave serves a
       transfer whose access phase it sees first. The specification names the
       first accepted edge on each port after each reset.
     - ``+test=reset_start``
   * - 7
     - A field across two APB words (coefficient 2, the inverse slope) read
       half old and half new for a whole line when the halves landed in
       different free cycles.
     - medium
     - Words are written whole: the first half is staged, the second
       commits the entry in one SRAM cycle.
     - ``+test=rewrite`` (rewrite during active video with one free cycle a
       line, every pair checked)
   * - 8
     - The lane channel under the coefficient banks (784 x 170 um) was 96 to
       100% full once scan, tree and repair were in, while the center band
       was 17% full.
     - high
     - Coefficient-side channel about 260 um, interpolation side 170 um,
       center band about 270 um; about 60% density in each channel, reported
       per region.
     - Placement run with the floorplan check's per-region density and the
       global route overflow, recorded in runs/
   * - 9
     - A 0.3 ns SRAM clock advance tuned at the fast corner became 0.66 ns at
       the slow one, over the 0.6 ns skew limit; tuned at slow, SRAM address
       hold failed by 0.11 ns.
     - high
     - No planned advance. SRAM input hold (0.97 ns address, 1.09 ns data and
       mask at slow) is closed on the data side.
     - Sign-off hold at the slow and fast corners, and the project's skew
       script over register and SRAM clock pins at every corner
   * - 10
     - Utilization counted before scan flops were swapped in, so the first
       placement read 58.3% against 56%.
     - medium
     - 56% is counted on the scan-inserted netlist before the tree and
       repair.
     - The floorplan check's utilization figure on the placed design, in CI

Second review: crossing and resets
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - A coefficient write waits for a free edge with its address and data in
       reset APB flops. ``apb_rst_n`` falls one ``pix_clk`` cycle before the
       edge: the APB flops clear at once while the pixel half still enables
       the write, so both lanes write zeros to band 0.
     - high
     - No flop that feeds table or breakpoint address, data or mask has an
       asynchronous reset, and these stay unchanged until the pixel half has
       dropped the request.
     - ``+test=resets`` (apb and pixel reset one cycle before the write's
       edge; both lanes hold the old or the new whole word)
   * - 12
     - The synchronous reset of the write enables is asserted asynchronously
       by the reset synchronizer. Its fall inside the enable flops' setup
       window leaves one lane's enable at 1 and the other at 0.
     - high
     - A separate two-flop ``pix_clk`` synchronizer without asynchronous
       clear drives these synchronous resets, and one registered enable
       drives both lanes.
     - ``+test=resets`` (pixel reset in every phase of a write being issued,
       lanes compared)
   * - 13
     - A pixel reset clears the acknowledge toggle to the value of the
       request, which looks like a completed access. If the reset status
       reaches ``apb_clk`` one cycle later, a lost write ends with OKAY.
     - high
     - The acknowledge crosses through one more flop than the reset status,
       and the status takes priority, so the access ends with PSLVERR. The
       acknowledge is cleared only by the clock-aligned reset.
     - ``+test=resets`` (pixel reset while a write waits during a line
       without gaps; PSLVERR and the old value read back); the two paths'
       skew is bounded in the SDC
   * - 14
     - After a completed access, ``pix_clk`` stops and ``apb_rst_n`` is
       pulsed alone. The request toggle clears and the acknowledge does not,
       so the next write returns OKAY at once with no effect, or an access is
       made up when ``pix_clk`` restarts.
     - high
     - After either reset a clear handshake brings both toggles back in
       step. Pixel-domain accesses wait for it, within the timeout.
     - ``+test=stopped`` (write ends with PSLVERR after the timeout; table
       unchanged after ``pix_clk`` restarts)
   * - 15
     - A first half is staged with OKAY, ``pix_rst_n`` is pulsed, and the
       second half then commits a word whose first half is zero. A second
       half after a refused first half commits the previous entry's bits.
     - medium
     - The staged half keeps a flag and its table and entry. The flag is
       cleared by either reset, a refused first half and every second half.
       An unmatched second half is refused with no write.
     - ``+test=staging``

Changes after the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - With the gap column at 80 um, about 300 vertical nets (table buses and
       lane nets crossing the coefficient rows) met about 200 usable tracks,
       and global routing overflowed by about 10,000 tracks around the gap.
     - high
     - Gap column 200 um wide; the east corridor narrows to about 300 um,
       which still holds the drive bank and leaves about 280 um of north edge
       for revision B's 99 pins.
     - Global route overflow in runs/ (signoff-a2) and the floorplan check's
       keep-outs and pin sides
   * - 17
     - The table read return selected from all ten SRAM pin registers (504
       bits from both halves of the die) into one holding register in one
       cycle: -0.444 ns at the slow corner on 8 wire-bound levels, and part
       of the gap column's congestion.
     - medium
     - A registered 64-bit read word in each lane; the table controller
       chooses between the two lanes one edge later. Reads already wait for
       the crossing, so no port timing changes.
     - ``+test=tables`` (every SRAM of both lanes read back in single-cycle
       gaps), and the slack and congestion of signoff-a2
   * - 18
     - The wait states of a pixel-domain APB access are unbounded in the
       interface specification. A slave that sends its request one
       ``apb_clk`` cycle later adds a wait state to every ``BP``,
       ``TEMP_BIN`` and table access and passes every bench run, and the
       time of a table load cannot be derived.
     - medium
     - Minimum and maximum wait states per access as a formula in the two
       clock periods (6, 6 to 7 and 7 to 8 at the nominal clocks). The plan
       derives a full table load, 285 us against 793 us of blanking. RTL
       unchanged.
     - The bench's wait-state bound in every run, seen to fail on a bound
       tightened by one; the mutant run of commit 98c00d1, in which
       ``+test=rewrite`` catches the late request

Release review
--------------

Before release 1.0 the landed work was read again from the top level's side:
what the second stepping's integrators receive, and whether each document
states what is built. Row 18 above came from the same review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - Revision B has no hand-off views. ``make views`` built revision A's
       only, so the second stepping's top level had no abstract with the
       drive pins on the north edge and no timing at 3.27 ns.
     - high
     - The view rules are a template per revision; revision B's views come
       from its final database and its 3.27 ns constraints, flattened into
       one SDC.
     - ``make views``: both read-back reports (``views_check.rpt``) pass,
       including the pin order check, which failed on revision B's views
       against the earlier pin order (53 ports out of place)
   * - 20
     - Revision B's pin order follows the x of the drive registers in one
       placement of revision A and interleaves the lanes. The top level
       cannot route it without crossings, and 39% of the pairs swap between
       placements.
     - high
     - Bus order: revision A's east-edge order, south to north, laid out
       west to east. The ECO meets it with 223 changed cells.
     - runs/revb-pin-order.rst (SIGNOFF PASS, frozen 7 of 7) and the pin
       order check of the views
   * - 21
     - The integration notes said the top level "must give the pixel inputs
       and drive outputs at least 7.272 - 2.55 ns of its own path", the
       opposite of the constraint.
     - medium
     - The notes give 2.55 ns (3.27 ns in revision B) as the most the top
       level's own path may take, from the mean clock arrival.
     - The port budgets of both sign-off configurations, which the notes now
       quote
   * - 22
     - The plan's budget table said every pixel input is registered at the
       port, but ``pix_valid`` passes about 2.8 ns of logic to the table
       controller's state register and the rank 0 clock gates, and is the
       port with the least margin in revision B.
     - medium
     - Plan corrected to what is built; the integration notes give the
       path and its margin (+0.358 ns at slow in revision B). RTL unchanged.
     - Worst setup paths of run release-1.0
   * - 23
     - The plan sized the outline from the estimate of about 32,000 cells,
       while synthesis gives 34,094 at the smallest ``SEGMENTS``.
     - low
     - The plan derives the outline from the measured cell area and states
       what makes up the difference by part.
     - runs/synth-parts.rst, and the die area goal of sign-off
   * - 24
     - The IR-drop feed points were 900 typed coordinates per rail set,
       repeated in both configurations, with no generator, so the two
       revisions could drift apart.
     - low
     - ``scripts/power_sources.py`` writes one included file from the strap
       settings and the assumed TopMetal2 pitch.
     - ``make check-power-file`` in the tests and ``check-power-sources`` in
       the own checks, each seen to fail on a bad input
   * - 25
     - The run records never named the worst paths, only that "the worst
       setup path at the slow corner is now in a lane".
     - low
     - ``make signoff`` lists the five worst setup paths of each mode at the
       slow corner and the five worst hold paths at the fast corner, with the
       largest stage of each.
     - runs/release-1.0.rst
   * - 26
     - The integration notes had no picture of revision B.
     - low
     - ``doc/layout_revb.png`` with the drive pins on the north edge, drawn
       by the ECO's make rules.
     - The integration notes

Speed grade review
------------------

The plan's section on the 148.5 MHz grade and the grade's limits were reviewed
with cases worked through the grade in operation, at mode changes and against
its budgets. Five findings were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - The floorplan sized the die from the scan-inserted cell area at 56%.
       Synthesis at 6.734 ns upsizes the arithmetic, and 1.6% more cell area
       gives a 1,915.68 x 1,273.86 um die, which no longer fits the second
       stepping's slot and moves every pin.
     - high
     - The grade's die is fixed at the released 1,909.44 x 1,270.08 um
       (``DIE_SIZE``), with a goal of at most 2,425,200 um2; the starting
       utilization is what that gives, at most 57%.
     - The grade's floorplan report and ``make grade-check-floorplan`` in CI
       (die, 57%, every pin against revision B's), and the die area goal at
       sign-off
   * - 28
     - An RTL change for the grade would have rebuilt revisions A and B, so
       neither delivered GDS could be rebuilt from the repository.
     - high
     - A change for the grade would be a patch that make applies to a copy
       for that level alone. None was needed; the released RTL, revisions A
       and B and their results stay as released.
     - ``make signoff`` at release 1.1: revisions A and B pass with every
       figure within 2% of the record (runs/release-1.1.rst)
   * - 29
     - The grade's limits allowed 68,000 cells against the released 64,000.
     - low
     - Set to 64,000, twice the estimate, as for the released levels.
     - The size check at the grade's sign-off
   * - 30
     - The SRAM read budget took about 0.1 ns of setup for R2, but R2 is a
       scan flop with 0.30 to 0.34 ns of setup at slow, so 0.47 to 0.91 ns
       remain for wire, skew and derate, and 0.16 ns with the release's skew
       against the path.
     - high
     - Budget corrected in the plan. Each SRAM's clock pin must arrive no
       later than the mean arrival at its read registers at the slow corner;
       the grade's tree step puts it 0.1 ns ahead, and the read registers
       stand under their pins.
     - run place-148-1 (SRAM read paths by lane and memory), and the grade's
       own skew check with ``--sram-before-r2``
   * - 31
     - The plan called the 1.0 ns slew limit the SRAM Liberty's default, but
       each SRAM pin has its own limit (0.595, 0.476 and 0.38 ns), and a
       delay cell that closes SRAM hold can meet 1.0 ns and still fail it.
     - medium
     - The plan states both limits and the reason for 1.0 ns.
     - Sign-off's electrical check at every corner, with the worst SRAM pin
       slew in runs/release-1.1.rst

Metal-only ECO review
---------------------

The plan's section on the grade's spare field and its first metal-only ECO was
reviewed with cases worked through the spare field and the ECO in operation,
at mode changes and against the budgets. Three findings were shown, all in the
spare field and the ECO's routing.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - Spare scan flops placed after global placement, with the scan input
       tied and the output open, are in no chain. The floorplan check then
       fails on scan flops outside chains, and the scan shift simulation stops
       on them. Created with the clock pin off the tree before stitching, they
       stop the stitcher for want of a clock.
     - medium
     - Spare flops are created after the first global placement and before
       stitching, with the clock pin on their domain's clock net, scan enable
       on ``scan_en``, and D and reset tied, so the stitcher chains them.
     - The floorplan check and the scan shift simulation on the grade with
       spares (3,664 flops in eight chains), and the own skew check with the
       spare flops as sinks (runs spares-148 and release-1.2)
   * - 33
     - The grade's tie clean-up walks every tie net and deletes each buffer
       or inverter on it. A spare inverter with its input tied and its output
       open either stops the placement step on a missing net or is deleted,
       so the grade keeps no spare inverters or buffers for an ECO.
     - medium
     - Spare gates are created after the tie cells, with tie cells of their
       own, and the clean-up skips them.
     - The spare count by type against the plan's, in the placed layout
       (floorplan check) and in the final layouts of the grade and its ECO
       level (own checks of release-1.2)
   * - 34
     - With Via3 and above held, the router on a routed database moves
       neighbouring nets and clock trunks on Metal4 and Metal5, and a lowered
       top layer stops at the old guides. Every attempt then fails the frozen
       layers, and opening only Metal4 and Via3 does not rescue a moved Metal5
       wire.
     - medium
     - The changed nets are routed in a session in which every other net is
       held as special wiring, and their wiring is spliced into the patched
       layout. The fallback opens Via3 and Metal4 only.
     - Sign-off's frozen check with the held layers (15 of 15 at release
       1.2), and the GDS comparison's list of changed masks (run eco1-layout)

Compact derivative review
-------------------------

The plan's section on the compact derivative was reviewed before the
derivative was built, with the requirements, the derivative's locked limits
and the released floorplan's figures, and with cases worked through the new
outline in operation, at mode changes and against the budgets. Five findings
were shown; the plan and the derivative's die goal were changed for them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 35
     - A first outline at 70% with an 80 um gap column: the released gap
       column is 200 um wide because about 300 vertical nets met about 200
       tracks at 80 um, and the first global route overflowed by about 10,000
       tracks (run signoff-a1). At 70% a 200 um gap leaves a 110 um corridor,
       which the 99 drive registers (about 6,300 um2) overfill under 90 um of
       pins.
     - high
     - A 3:2 outline at 62%: die 1,813.44 x 1,209.60 um, gap column 200 um,
       corridor 212.32 um, and a die goal of at most 2,200,000 um2.
     - The floorplan check (die, 62.01%, gap column 200 um, corridor
       212.32 um, density per region) in CI, and the first global route's
       overflow of 55 tracks, 36 in the adopted layout (run place-compact-1)
   * - 36
     - With the interpolation column filling the core's height, its R/G
       channels lose 12% of their height against 8% in the coefficient
       column and become the densest region. Moving the interpolation column
       south to make room for the drive bank would cut all three of its
       channels or break the lanes' mirror.
     - medium
     - The plan names the R/G channels as the densest region and drops the
       move; the drive pins would spread west over the column's north SRAM
       instead.
     - Density per region in the floorplan check (lane 1's R/G channel
       62.9%, the densest) and the congestion maps of the first global route
       (run place-compact-1)
   * - 37
     - An outline of 297 rows by 1,679.5 um gives a die ratio of 1.484,
       outside the floorplan check's 1.5 +- 0.5%, and a goal on area alone
       passes any shape, so a slot drawn from such figures would not take the
       block.
     - medium
     - The die is fixed with ``DIE_SIZE`` at 1,813.44 x 1,209.60 um, and the
       floorplan check holds its width and height.
     - The floorplan check's die size and ratio (1.4992) in CI
       (``make compact-check-floorplan``)
   * - 38
     - The plan closed R2 to R3 by keeping each multiplier's cells together.
       In the grade, clusters lost up to 4.4 ns and fixed tiles at 88% failed
       detailed placement (run place-148-1).
     - low
     - The multipliers are left to the placer, with the 1.0 ns slew limit and
       the grade's repair margins.
     - Setup by path class at placement and at sign-off: R2 to R3 at +1.60 /
       +1.60 ns placed and +1.288 / +1.140 ns signed off (runs
       place-compact-1 and signoff-compact)
   * - 39
     - The plan kept room for hold buffers on the SRAM read paths, but the
       read data leaves ``A_DOUT`` about 5.3 ns after the clock at slow, so
       hold cannot bind there. It binds at the SRAM inputs, about 0.97 ns on
       the address and 1.09 ns on data and mask at fast.
     - low
     - The channels keep room for hold buffers beside each SRAM's address and
       control pins and on the write bus before it branches.
     - Hold by path class at the fast corner at sign-off: address and control
       +0.153 ns, write data and mask +0.118 ns (run signoff-compact)
