Low-gray compensator: plan
==========================

The low-gray compensator corrects the color of a 1920 x 1080, 120 Hz micro-LED
panel at low gray, where the LEDs' color shifts with drive current. For each
subpixel it picks a current step and a PWM duty from measured curves. The
block is one flat level, ``lgc``, in IHP SG13G2, with ten single-port SRAMs,
and runs at 137.5 MHz. What is seen at its ports and registers is specified
in the interface specification (``interface.rst``); this note covers how the
block is built, clocked and laid out.

Data flow
---------

Each ``pix_clk`` cycle carries a pair of pixels. Each pixel runs through its
own lane:

* the gray band (the largest component, bits 11:4) addresses two coefficient
  banks, which give nine 12-bit cross-correction coefficients;
* nine multiplies and three sums give three 14-bit luminance targets;
* each target is compared with its color's breakpoints, and the segment and
  the temperature bin address the color's interpolation table;
* a multiply-add on the table entry gives the 12-bit duty, and the entry
  gives the 4-bit current step.

Both lanes share one set of breakpoint registers (``SEGMENTS-1`` per color)
and the temperature bin. Tables and breakpoints are written over APB4 during
vertical blanking.

Pipeline
--------

The pipeline never stalls. A pair loaded into R0 at edge k reaches the drive
register R10 at edge k+10, so the receiver samples it at k+11. An SRAM counts
as the rank that samples its address.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - cycle
     - work
     - registered
   * - C1
     - largest component, band to both coefficient SRAM addresses
     - R1: the coefficient SRAMs; components carried
   * - C2
     - coefficient SRAM read (5.3 ns at the slow corner)
     - R2: 108-bit coefficient word at the SRAM pins
   * - C3
     - nine 12 x 12 products
     - R3: products
   * - C4
     - three-term sums
     - R4: sums
   * - C5
     - rounding and saturation
     - R5: three 14-bit targets
   * - C6
     - compare with the breakpoints, encode the segment, form {bin, segment}
     - R6: the interpolation SRAMs; targets carried
   * - C7
     - interpolation SRAM read
     - R7: 48-bit entries at the SRAM pins
   * - C8
     - target minus base luminance
     - R8: delta, inverse slope, base duty, step
   * - C9
     - inverse slope times delta
     - R9: product, base duty, step
   * - C10
     - add base duty, round and clamp to 12 bits
     - R10: drive register

Every rank is clock-gated by the valid bit of the pair that enters it, through
a wrapper around the kit's gate with test enable (``sg13g2_slgcp_1``). The
registers at the SRAM pins also open for a table read of their SRAM.

Memories
--------

.. list-table::
   :header-rows: 1

   * - per lane
     - master
     - words x bits
     - size (um)
     - content
   * - coefficient bank A
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 64
     - 784.48 x 118.78
     - coefficients 0 to 4
   * - coefficient bank B
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 64
     - 784.48 x 118.78
     - coefficients 5 to 8
   * - interpolation R, G, B
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 256 x 48
     - 596.48 x 118.78
     - base duty, base luminance, inverse slope, step

The ten macros take 4 x 93,181 + 6 x 70,850 = 797,822 um2. Each sits behind a
wrapper that ties the BIST inputs off and ``A_DLY`` high. The SRAM output is
taken by a register with no logic in between, placed near its pins.

Table access and crossing
-------------------------

APB transfers cross into the pixel domain with a request and acknowledge
toggle pair through two-flop synchronizers. Address, data and strobes are
held in APB-domain flops without reset until the acknowledge returns, and
read data is held in the pixel domain in the same way. A read word is caught
by the register at the SRAM pins, taken into its lane's 64-bit read word
register at the next edge, and copied from there into the read holding
register one edge later, so only one 64-bit bus a lane crosses the die to the
table controller. A table access uses an
SRAM only at an edge where no valid pair is in the rank that drives its
address (R0 for the coefficient banks, R5 for the interpolation tables), so
pixels are never delayed. A 64-bit entry is written whole from a staged first
half. A write goes to both lanes at the same edge from one set of enable
flops.

The crossing survives a reset of either side alone:

* the flops that drive SRAM and breakpoint write enables take a synchronous
  reset from a two-flop ``pix_clk`` synchronizer without asynchronous clear,
  so their reset is aligned to the clock on assertion too;
* the acknowledge crosses through three ``apb_clk`` flops and the pixel reset
  status through two, and the status wins, so a reset never reads as an
  acknowledge;
* after either reset a clear handshake brings the toggles back in step before
  the next pixel-domain access;
* a timeout of 1,024 ``apb_clk`` wait states ends any access that gets no
  acknowledge, so a stopped ``pix_clk`` or a stream without gaps cannot hang
  the bus.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``pix_clk``
     - 7.272 ns (137.5 MHz)
     - both lanes, breakpoints, table controller, pixel half of the crossing
   * - ``apb_clk``
     - 20 ns (50 MHz), asynchronous
     - APB slave and its half of the crossing, in the south-east
   * - shift mode
     - 40 ns (25 MHz) on both
     - scan chains

``pix_clk`` enters at the south edge in the gap column between the
coefficient and interpolation macros. A trunk of five strong buffers climbs
that column to the center of the core, and the tree is built below its top
buffer to every register and SRAM clock pin, with leaf clusters of at most
80 um and a slew aim of 0.12 ns at the slow corner. Skew
over every pixel-clock register and SRAM clock pin stays within 0.6 ns at
every corner, because the revision B ECO cannot rebuild the tree. The SRAMs
are clocked with the register leaves and get no planned advance: a buffered
advance grows about 2.2 times from the fast to the slow corner, and SRAM
input hold (about 0.97 ns on the address and 1.09 ns on data and mask at the
slow corner) is closed on the data side instead.

Reset and test
--------------

Both resets are asserted asynchronously and released through two-flop
synchronizers. ``scan_mode`` passes the raw resets through the synchronizers.
There are eight scan chains, seven on ``pix_clk`` and one on ``apb_clk``, so
no chain crosses clocks, and no chain ends on the first stage of a
synchronizer. ``scan_en`` opens every clock gate (test enable) and disables
every SRAM during shift.

Floorplan
---------

The block was planned at about 32,000 cells, from an estimate by part at 12
segments. Synthesis at ``SEGMENTS`` 8, the smallest allowed value, gives
34,094 cells (3,630 registers, 469,255 um2 without the SRAMs), about 6% over
the estimate. Synthesizing each module alone (run synth-parts) splits the
count into the parts of the estimate. The modules add up to 33,948 cells, and
the flat build has 146 more.

.. list-table::
   :header-rows: 1

   * - part
     - estimate (12 segments)
     - after synthesis (8 segments)
     - difference
   * - 18 cross-correction multipliers and sums
     - 13,000
     - 16,110
     - +3,110
   * - 6 interpolation multiply-adds
     - 6,500
     - 10,260
     - +3,760
   * - breakpoints, 6 comparator sets and encoders
     - 3,400
     - 1,644
     - -1,756
   * - pipeline and delay registers
     - 2,800
     - 3,007
     - +207
   * - gray index, table controller, APB slave, crossing
     - 2,500
     - 1,377
     - -1,123
   * - SRAM address and table read selects in the lanes
     - not listed
     - 632
     - +632
   * - buffers and clock gates
     - 3,500
     - 918
     - -2,582
   * - flat build over the sum of modules
     -
     - 146
     - +146
   * - total
     - 31,700 (about 32,000)
     - 34,094
     - +2,394

The arithmetic is what the estimate missed. Both multiplier parts take about
6.2 cells per partial-product bit with their adders, where the estimate
allowed 5.0 and 4.0. Fewer segments, a smaller control and the high-fanout
buffers, which synthesis leaves to the layout, recover most of the excess.

The outline is sized for 56% starting utilization, counted as the
standard-cell area of the scan-inserted netlist before the clock tree and
repair, plus the macros (797,822 um2), over the core area. Each of the 3,630
scan flops is 14.5 um2 larger than the flop it replaces, and the floorplan
measures 522,014 um2 of cells. The die is 3:2, and the core sits 10.08 um
inside it at the west and east edges and 11.34 um at the south and north
edges, so the core is 13.86 um wider than 1.5 times its height::

    core area = (522,014 + 797,822) / 0.56 = 2,356,850 um2
    height    = (-13.86 + sqrt(13.86^2 + 6 * core area)) / 3 = 1,248.9 um
    width     = core area / height

The height is rounded to 330 rows of 3.78 um and the width to the 0.48 um
site, which gives a core of 1,889.28 x 1,247.40 um (56.00%) and a die of
1,909.44 x 1,270.08 um. The die is 2,425,142 um2, within the outline goal of
at most 2,440,000 um2.

Lane 0 takes the north half and lane 1 the south half, mirrored about the
horizontal center line. Data flows west to east. Every macro has its pins on
one long edge and blocks Metal1 to Metal4, so each faces its pins into a
channel of logic.

.. code-block:: text

    +---------------------+--+-------------------+-------------+
    | coef bank A  R0     |  | interp R  R0      |             |
    |   lane 0 channel: coefficient registers,   |  east       |
    |   multipliers, sums | R, G registers, MACs |  corridor:  |  drive pins
    | coef bank B  MX     |  | interp G  MX      |  drive      |  (revision A,
    |                     |G | interp B  R0      |  register   |   upper half)
    |  input registers,   |  |  B channel: B MACs|  bank,      |
    |  gray index,        |  |  of both lanes    |  APB slave  |
    |  breakpoints,       |  | interp B  MX      |  in the     |
    |  comparators        |  | interp G  R0      |  south-east |
    | coef bank B  R0     |  |                   |             |
    |   lane 1 channel (mirror of lane 0)        |             |
    | coef bank A  MX     |  | interp R  MX      |             |
    +---------------------+--+-------------------+-------------+
    west: pixel pins       south: clocks, resets, scan in the gap G; APB south-east

Heights, north to south, as first planned at a core height of 1,269 um. At
the built height of 1,247.4 um the floorplan script gives the coefficient
channels and the center band 257.4 um and the interpolation channels
164.9 um.

.. list-table::
   :header-rows: 1

   * - coefficient column
     - um
     - interpolation column
     - um
   * - bank A
     - 118.8
     - interpolation R
     - 118.8
   * - lane 0 coefficient channel
     - 260
     - lane 0 R and G channel
     - 170
   * - bank B
     - 118.8
     - interpolation G
     - 118.8
   * -
     -
     - gap between G and B
     - 20
   * -
     -
     - interpolation B
     - 118.8
   * - center band
     - 275
     - B channel (both lanes)
     - 177
   * - lane 1 mirror
     - 497.6
     - lane 1 mirror
     - 546.4

Widths, west to east: coefficient column 784.5, gap column 200,
interpolation column 596.5, and the east corridor takes the rest (308.3 um
at the built core width of 1,889.28 um), free of macros over the full height.

The gap column was first planned at about 80 um. There it carried about 300
vertical nets (the table read and write buses and lane nets crossing the
coefficient rows) against about 200 usable tracks, and global routing
overflowed by about 10,000 tracks. At 200 um the overflow fell below 200. The
east corridor still holds the drive register bank, and revision B's 99 pins
fit in 288 um of the north edge above it (a pitch of 2.91 um).

The channels under the coefficient fields hold the coefficient registers and
multipliers, about 55% full with scan flops, and are held near 60% placement
density. The gap column carries the targets down to the comparators, the
segment addresses back up, the clock trunk and the south pins. The
breakpoint registers sit at the center of the block beside the gap column.
The east corridor holds the drive register bank, with revision A's drive pins
on the upper half of the east edge, so that revision B's pins on the north
edge lie above the same registers.

Power grid
----------

* Metal1 followpin rails, and TopMetal1 straps across the whole core; these
  straps are the block's supply pins.
* Metal5 straps over each SRAM, crossing its ``VDD!``, ``VDDARRAY!`` and
  ``VSS!`` stripes on Metal4.
* Nothing on TopMetal2, which belongs to the top level. Signals route on
  Metal1 to Metal5.

IR drop is judged with feed points at the crossings of the block's TopMetal1
straps with the top level's TopMetal2 straps, at the pitch given in the
integration notes. The limit is 3% per rail at this level.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner
   * - SRAM read into its register
     - 5.3 ns access, about 1 ns of slack with the SRAM clock on time
   * - C6 search to interpolation address
     - about 4.3 ns, including up to 800 um of wire
   * - pixel data and syncs, drive output
     - register at the port, no logic; 2.55 ns outside in revision A,
       3.27 ns in revision B
   * - ``pix_valid``
     - about 2.8 ns of logic to the table controller's state register and
       the rank 0 clock gates; 2.55 or 3.27 ns outside as above
   * - APB
     - 9 ns outside, each way, at 20 ns

``pix_valid`` is not registered at the port, because it decides in its own
cycle whether a table access may use an SRAM and which rank 0 registers open.
It passes an input buffer with a fanout of six, a repair buffer and six
gates, and at 3.27 ns outside it is the pixel port with the least margin (the
integration notes give the path).

Setup uncertainty is 220 ps and hold 50 ps, with 5% derate on cells and nets.
Hold is closed at both corners.

Table load time
---------------

A full load writes both coefficient banks and the three interpolation
tables, 256 entries each in two halves, and the breakpoints. The lane bit is
ignored on writes and one write reaches both lanes, so a load is 5 x 256 =
1,280 entries, not twice that, and 3 x (``SEGMENTS``-1) breakpoints. We take
each transfer at the maximum wait states of the interface specification,
section "APB transfers", at the nominal clocks, with its setup cycle and no
idle cycle between transfers:

.. list-table::
   :header-rows: 1

   * - transfer
     - count
     - ``apb_clk`` cycles each
     - cycles
   * - table half 0 write
     - 1,280
     - 1 setup + 1 access
     - 2,560
   * - table half 1 write
     - 1,280
     - 1 setup + 8 access (7 wait states)
     - 11,520
   * - ``BP`` write, ``SEGMENTS`` 8
     - 21
     - 1 setup + 7 access (6 wait states)
     - 168
   * - full load
     -
     -
     - 14,248 (284.96 us at 20 ns)

At 16 segments the breakpoints take 360 cycles and the load 288.8 us.

The blanking interval is not given for the panel. We assume it is all that
275 Mpixel/s leaves over the active 1920 x 1080 area at 120 Hz, with no
horizontal blanking::

    frame time   = 1 / 120 Hz                    = 8,333.3 us
    active time  = 1920 * 1080 / 275 Mpixel/s    = 7,540.4 us
    blanking     = 8,333.3 - 7,540.4             =   793.0 us

That is about 114 line times of 6.98 us. Any horizontal blanking at the top
level comes out of this interval. A full load fits in one vertical blanking
interval with 508 us to spare (a factor of 2.8), and the table writes find a
free SRAM edge at once because no valid pair flows. A load that starts at the
end of a frame's active area is complete before the next frame's first pair,
so every pair of that frame sees the new tables and breakpoints, by the rule
that a pair presented after a write's transfer has completed sees the new
value.

Revision B
----------

The drive bus, its valid and syncs move to the east half of the north edge,
and both pixel budgets tighten to 3.27 ns. Their order is revision A's
east-edge order, south to north, laid out west to east, so that the top
level's bus turns the corner without crossings; it is fixed in the pin list
and does not follow the placement of the drive registers. The clock tree, macros, outline and other pins are frozen. The ECO is
a script on revision A's routed database that moves the 99 pins, reroutes and
rebuffers their nets, and adds, resizes or moves at most 4% of the
standard-cell instances. Revision A already places the drive registers under
the future pins and keeps the north-east corridor clear, so the change fits
in that budget.

Speed grade 148.5 MHz
---------------------

Level ``lgc_148`` is the released RTL laid out afresh at a 6.734 ns pixel
clock. At two pixels a cycle, 148.5 MHz carries 297 Mpixel/s, the standard
1920 x 1080, 120 Hz timing of 2200 x 1125 total, so the controller needs no
reduced blanking. Its vertical blanking of 45 lines lasts 333 us, and a full
table load (285 us or less, since the faster pixel clock only shortens the
handshake) fits in it.

What stays is the RTL with its latency of 11 cycles, ``apb_clk``, the shift
clock, uncertainty and derates, the ten SRAMs, revision B's pins and budgets
of 3.27 ns, and the released die of 1,909.44 x 1,270.08 um. The die is fixed
for the grade so that it fits the second stepping's slot, and the starting
utilization is what it gives: 56.10% after synthesis at the new period, which
adds 2,307 um2 (0.2%) of cells to the release.

Every net must stay within a 1.0 ns edge at every corner, because one gate of
the release reached 2.05 ns. The SRAM pins keep their own tighter Liberty
limits (0.595 ns slow, 0.476 ns typical, 0.38 ns fast), which bind their
address, write-data and clock nets. The limit also reaches tie nets, which the
timer takes as constant and reports no edge on. The placer had buffered them
into chains of up to twelve inverters, and 42 reset pins of unreset registers
came out at up to 1.42 ns. The grade therefore removes those chains at
placement and ties each of the 5,146 tied inputs to a tie cell of its own
beside it, with 1,086 buffers and inverters fewer.

Budgets at 6.734 ns, slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - at 7.272 ns (release)
     - budget at 6.734 ns
     - what holds it
     - signed off (run signoff-148)
   * - SRAM read into R2
     - +0.674 ns worst
     - 5.3 to 5.7 ns access with derate and 0.30 to 0.34 ns of scan-flop
       setup leave 0.47 to 0.91 ns for wire, skew and the clock's derate
     - each SRAM's clock pin 0.1 ns ahead of the mean arrival at its read
       registers, set in the clock tree step, and the read registers fixed
       under their pins
     - +0.613 ns
   * - cross-correction R2 to R3, and the colour sums R3 to R4
     - +0.376 ns, 1.72 ns of it one over-slewed ``nand2_1``
     - about -0.16 ns behind that gate without slew repair
     - the 1.0 ns slew limit, synthesis at the new period and a repair
       margin of 0.3 ns
     - +0.989 ns, colour sums +0.796 ns
   * - ``pix_valid`` to the table controller and the first clock gates
     - +0.358 ns at 3.27 ns outside
     - about -0.18 ns if nothing moves
     - controller state registers beside the west-middle pins, and a
       buffer tree on ``pix_valid``
     - +1.512 ns
   * - drive register to the north pins
     - +2.04 ns
     - about +1.5 ns
     - drive register bank under the north-east pins
     - +2.086 ns
   * - crossing bounds
     - 7.272 ns
     - 6.734 ns
     - derived from the period in the constraints
     - +4.167 ns

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The grade keeps revision A's SRAM columns, channels, power grid and every pin
but the drive pins, which stand where revision B put them. Its floorplan
script (``flow/lgc_148/floorplan.tcl``) then finds by query and places:

- the 99 drive registers, the drivers of the ``drv_*`` ports, in a 60 um band
  under the north-east pins. Revision A leaves them in its east corridor near
  their lanes, beside its east-edge pins;
- the table controller's 24 state registers in a 150 x 100 um box beside the
  west-middle pixel pins, where ``pix_valid`` enters. The breakpoint
  registers and the held command and read words stay free, since their loads
  are in the lanes and at the SRAMs;
- a buffer tree on ``pix_valid``: a root buffer at the pin drives one branch
  for each lane's first clock gate and one for the controller and flag pipe,
  so the long wires to the lanes do not load the controller's path;
- each SRAM read register (R2) fixed under its own read-data pin, just
  outside the halo, in two rows because a scan flop (16.8 um) is wider than
  the pin pitch (11.2 um). Revision A leaves them to the placer, which kept
  them within a few tens of um; in the grade the controller's box drew some
  across their SRAM toward the read-back logic.

The multipliers stay with the placer, which keeps each one's cells within 68
to 290 um. Placement clusters and fixed tiles for them were tried and lost up
to 4.4 ns or failed to legalize (run place-148-1).

Repair aims 0.3 ns above zero before routing and 0.25 ns on the routed wires,
against 0 and 0.05 ns in revision A. The flow's estimates read the colour
sums about 0.1 ns worse than sign-off does, and at the released margins the
grade's layouts left a few long nets there and signed off at +0.17 to
+0.19 ns. With the larger margins the grade signs off at +0.61 ns, above the
+0.53 ns of revision A's floorplan on the same die, with ``pix_valid`` and the
drive outputs at +1.5 and +2.1 ns against +0.7 and +0.8 ns.

Clock tree and repair of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps revision A's clock trunk and tree settings. After the tree is
built, each SRAM's clock pin is moved up the tree, one buffer at a time, until
it arrives at least 0.1 ns before the mean arrival at its read registers at
the slow corner. The read path gains what the pin gains. The SRAM's address
and write-data paths lose the same, but they have several nanoseconds to
spare, and their hold only gains. With the spare field, five of the ten pins
move one level, and after repair and routing every SRAM clock pin still
arrives at least 0.123 ns before its read registers' mean. The skew over all
``pix_clk`` sinks, the 26 spare flops among them, is 0.41 ns at slow, within
the 0.6 ns limit (run spares-148). Note that the placement estimate can read
a pin's lead too long where the tree feeds it over a long wire: a trial
layout's lane 0 bank A read 0.137 ns ahead after the tree and 0.053 ns behind
once extracted.

Input ports get their buffers from ``buffer_ports`` only after the buffers
that the placer put there are removed, since repair may later remove a
placer's buffer and leave the port on logic. The ``pix_valid`` tree is kept
as built.

Spare cells
~~~~~~~~~~~

The grade carries a field of spare cells, so that a late change can be made
in metal alone. Revisions A and B have none. The field is turned on by
``SPARE_FIELD`` in the grade's settings, which also hold every count below.

- Spare flops are scan flops (``sg13g2_sdfrbpq_1``) made after the first
  global placement and before the chains are stitched. The clock pin is on
  the clock port's net of their domain, the scan enable on ``scan_en``, D on
  a low tie and the reset on a high tie of their own. The stitcher then
  chains them like any other flop, the tree takes them as sinks, and the final
  global placement places them. They are not dont_touch, because the tree
  builder stops at a dont_touch sink, so repair may give one a stronger drive.
- Spare gates are made in the placement step after the tie clean-up, in
  clusters. Every input has a low tie cell of its own beside the gate, and the
  output is open. Gates and ties are fixed and dont_touch, so no repair or
  legalization touches them, and the tie clean-up skips every tie whose name
  starts with ``spare_``.
- Every spare takes the prefix ``spare_``: ``spare_nor3_17``,
  ``spare_flop_5``, ties ``spare_tie_N`` on nets ``spare_tie_N_net``.

The first planned use is the duty floor of the ECO level, about ten gates per
subpixel after the drive registers (three NOR3, one NAND3, two NOR2, two AND2
and two OR2), 60 for the six subpixels, and 2 to 4 gates beside the APB
slave's read data for the version. The rest of the mix covers a later fix of
either kind, with or without state.

.. list-table:: Spare field by area
   :header-rows: 1

   * - area
     - where
     - clusters
     - gates
     - flops
   * - drive
     - the drive bank (288 x 60 um) and 40 um below it, a grid of 6 x 2 cells
     - 12 drive clusters
     - 216
     - 12 on ``pix_clk``
   * - control
     - the table controller's 150 x 100 um box, 2 x 2 cells
     - 4 general clusters
     - 52
     - 6 on ``pix_clk``
   * - APB
     - a 160 x 120 um box centred on the APB slave's placed cells, 3 x 2 cells
     - 6 general clusters
     - 78
     - 8 on ``apb_clk``
   * - thin
     - one cell of 120 x 100 um in each stretch of the lanes' channels,
       centre bands, gap column and corridors with room, 25 um clear of the
       SRAMs
     - 40 general clusters
     - 520
     - 8 on ``pix_clk``

A drive cluster holds the floor of one subpixel and one gate of each other
type (18 gates), and a general cluster one gate of each of the 13 types:
``inv``, ``buf``, ``nand2``, ``nor2``, ``nand3``, ``nor3``, ``and2``, ``or2``,
``xor2``, ``xnor2``, ``mux2``, ``a21oi`` and ``o21ai``, all of the smallest
drive. Two drive clusters per subpixel give twice the floor's need (36 NOR3,
12 NAND3, 24 each of NOR2, AND2 and OR2), so the floor can take the nearest
spares and still leave a second set for a repair. By type the field holds 86
NOR3, 74 each of NOR2, AND2 and OR2, 62 of each other gate and 34 flops.

The sizes follow from a first estimate of 2% of the grade's 45,300 cells:
866 gates and 34 flops are 900 spares. The 2,010 tie cells come on top, one
for each input, so that a change takes an input over without touching its
neighbours. The field adds 25,256 um2 (8,510 of gates, 2,159 of flops and
14,588 of ties), 4.1% of the released grade's cell area. We keep 40% of the
gates dense where a late change is likeliest and spread the rest thinly: a
register of either lane has a gate of each type within 107 um (median) and
266 um at most.

A cluster is laid out in row segments 40 um wide on every other row, each
gate followed by its ties, so it fills at most half of the rows that it
spans. Within its cell, a cluster goes where the placed cells leave the most
room (cell area counted in 10 um bins). A trial run that put the clusters at
the cells' centres dropped one into lane 0's colour-sum adder, and that sum
signed off at +0.424 ns, against +0.651 ns for the grade once the clusters
moved to the free spots. With the drive grid of 48 x 50 um, every duty bit's
drive register lies within 34 um of a spare NOR3 and within 41 um of every
type that the floor needs (run spares-148).

The placement step writes the spare count by type against these figures
(``reports/spares.rpt``) and stops on a difference. The floorplan check
compares the placed layout, and ``make grade-check-spares`` the final one,
which the own checks include.

Metal-only ECO of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Level ``lgc_148_eco1`` is the grade with two late changes made in metal
alone: the duty floor (a duty of 1 to 3 leaves as 4) and ``ID[15:8]`` at
``0x02``. The RTL and model changes are patches in ``eco/lgc_148_eco1/`` that
make applies to copies in the level's build folder, so revisions A, B and the
grade keep their sources and netlists. The patched RTL, synthesized at
6.734 ns, is the netlist that sign-off proves the layout equal to.

The floor follows R10, between each drive register and its pin, in the RTL
and in the layout alike, so equivalence stays register by register and the
held drive word is floored too. The drive outputs had +2.1 ns at slow, and
the path from R9 to R10 was not measured as a class of its own, so the output
side was the safer place. Each subpixel takes ten spares of its drive
cluster::

    nz   = |duty[11:3]                      three NOR3 and a NAND3
    out2 = duty[2] | (~nz & (duty[1] | duty[0]))   two NOR2 and an OR2
    out1 = duty[1] & (nz | duty[2])         an OR2 and an AND2
    out0 = duty[0] & (nz | duty[2])         an AND2

The version needs no spare. The read data's cones for bits 8 and 9 compute
``busy ? finish_data[8] : decode_identity`` and ``busy & finish_data[9]``, so
exchanging the two ``finish_data`` pins and the two port buffers' outputs
gives ``0x02`` on an identity read and the same data otherwise. Gates in
series there cost 0.24 to 0.38 ns each on a path with +0.30 ns.

``make eco1`` runs the patch on a copy of the grade's routed database. No
cell is added, removed, resized or moved; a used spare's tie cells stay with
their outputs unloaded. The router on a routed database moves neighbours and
clock trunks, and cannot lower its top layer there, so the changed nets are
routed in a session of their own in which every other net is special wiring,
on Metal1 to Metal3, and their wiring is spliced into the patched DEF. Via3
and every layer above are held by the sign-off configuration's frozen
layers, and ``make eco1-compare-gds`` compares the two GDS mask by mask. Run
eco1-layout gives the spares used, the nets rerouted and the masks changed.

Compact derivative
------------------

Level ``lgc_compact`` is the released RTL in a smaller slot of a cost-down
controller die. It keeps the function, clocks and budgets of revision B: the
netlist is revision A's synthesis at 7.272 ns (34,094 cells), the pixel and
drive budgets are 3.27 ns in func mode, and the drive bus, valid and syncs
stand on the east half of the north edge in revision B's order. It adds the
grade's 1.0 ns slew limit on every net and the grade's spare field, since the
derivative is a new base-layer tapeout. It is laid out anew from the
synthesized netlist, not changed from a released layout.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A's floorplan check counts 1,319,745 um2 at 56.00%: 521,923 um2 of
scan-inserted cells and 797,822 um2 of SRAMs. At 62% that needs a core of
2,128,621 um2. With revision A's core margins (10.08 and 11.34 um) and a 3:2
die, the outline rule takes 314 rows, so the core is 1,793.28 x 1,186.92 um
and the die 1,813.44 x 1,209.60 um (2,193,537 um2, ratio 1.4992). The slot is
fixed with ``DIE_SIZE``, and the floorplan check holds the die's width and
height, the ratio and a starting utilization of 62.0 +- 0.5%. It reads
62.01%.

The width is set by the released topology rather than by the area. The
coefficient and interpolation columns are 784.48 and 596.48 um wide, and the
gap column between them keeps its 200 um, because at 80 um about 300
vertical nets met about 200 tracks there and the first global route of
revision A overflowed by about 10,000 tracks (run signoff-a1). What is left
is a 212.32 um east corridor, a third narrower than the released 308.3 um. A
3:2 outline at 70% would leave 110 um for the corridor, less than the drive
bank needs.

.. list-table:: Columns and channels of the derivative
   :header-rows: 1

   * - region
     - released core (1,889.28 x 1,247.40 um)
     - compact core (1,793.28 x 1,186.92 um)
   * - coefficient column
     - 784.48 um wide, channels of 257.5 um
     - 784.48 um wide, channels of 237.27 um
   * - gap column
     - 200 um
     - 200 um (x 794.56 to 994.56)
   * - interpolation column
     - 596.48 um wide, channels of 164.9 um
     - 596.48 um wide, channels of 144.75 um
   * - east corridor
     - 308.3 um
     - 212.32 um (x 1,591.04 to 1,803.36)

Each column shares its free height equally between lane 0's channel, the
centre band and lane 1's channel, as in revision A: (1,186.92 - 4 x 118.73) / 3
= 237.27 um in the coefficient column and (1,186.92 - 6 x 118.73 - 2 x 20) / 3
= 144.75 um in the interpolation column, whose B SRAMs stand back to back
20 um apart.

Density by region
~~~~~~~~~~~~~~~~~

The channel heights and density limits follow from the cell area that
revision A's placement puts in each region (``make check-floorplan``, which
reports cell area and free area per region). If the compact layout holds the
same cells in the same regions, every channel rises by five to eight points:

.. list-table:: Cell area per region, placed
   :header-rows: 1

   * - region
     - revision A
     - same cells in the compact regions
     - compact, placed
   * - coefficient channels
     - 229,946 um2, 56.9%
     - 61.8%
     - 61.4% and 61.2%
   * - interpolation (R/G) channels
     - 106,180 um2, 54.0%
     - 61.5%
     - 58.8% and 62.9%
   * - centre band, B channel, gap column and corridor
     - 223,058 um2, 21 to 25%
     - 29.3%
     - 30 to 44%

The R/G channels between each lane's R and G SRAMs become the densest region,
because the interpolation column fills the core's height and its channels
lose 12% of their height against 8% in the coefficient column. In the compact
layout lane 1's R/G channel is the densest at 62.9%, since the APB slave,
whose pins are below the corridor, takes its west part. The open areas carry
what the channels cannot, with the spare field, the tie cells and the repair
buffers: 281,000 um2 placed, against 223,000 in revision A.

The placer holds cells to the channels with partial blockages over the open
areas, as in revision A. An open area may fill to ``OPEN_AREA_DENSITY`` under
the placer's density of 0.65. At the released 0.12 the placer finds too
little room in the compact core and raises its density over the whole core
to 0.88, and at 0.25 to 0.69, which packs the channels too. At 0.30, which the 29% above
calls for, it keeps 0.65, and the first global route ends with 36 tracks of
overflow against 55 at 0.25 (run place-compact-1).

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script (``flow/lgc_compact/floorplan.tcl``) takes the released
outline script with the new die and the grade's placement plan
(``flow/placement_plan.tcl``):

- pins in revision B's edges and order, spread by the outline script over the
  new spans: the 99 drive pins over the corridor's 192.32 um of the north
  edge (1.94 um pitch), the pixel pins on the west edge facing each lane's
  coefficient channel, and the APB, clock, reset and scan pins on the south
  edge. The floorplan check holds every pin to its edge and its order;
- the 99 drive registers in a bank under the north pins, 192.32 x 80 um
  (41%). At the grade's 60 um depth the bank held 54% against the corridor's
  blockage and the placer stopped (GPL-0301);
- the table controller's 24 state registers in the 150 x 100 um box beside
  the west-middle pixel pins, and the buffer tree on ``pix_valid``;
- each SRAM read register fixed under its read-data pin.

The multipliers and the APB slave are left to the placer. A box for the APB
slave's registers in the corridor's south part, above its pins, raised the
first global route's overflow from 55 to 214 tracks and cut the APB port
paths from +0.415 to +0.085 ns in the flow's timing, so it was dropped (run
place-compact-1). The plan word ``apb`` stays in the placement plan script
for that trial.

Hold binds at the SRAMs' address, control and write-data pins (about 1 ns of
hold requirement at fast), not on the read paths, whose data leaves the SRAM
about 5.3 ns after the clock at slow. The channels are held to the placer's
0.65 and the read registers take only the two rows under the read-data pins,
so the repair has room for hold buffers beside the address and control pins
and on the write bus. The sign-off record gives hold at fast for both pin
groups as path classes of their own.

Spare field of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries the grade's spare field with the grade's mix, counts
and rules: 866 gates, 34 flops and 2,010 tie cells, 2% of the instances.
The areas are found anew from the compact layout by the same rules. The drive
area is the new bank and 40 um below it, the control area the controller's
box, the APB area a box around the APB slave's placed cells, which lie in
lane 1's R/G channel, and the thin field takes every 120 x 100 um cell of
the new channels, bands, gap column and corridor with room. The starting
utilization of 62.01% rises to 63.20% with the spares and their ties and to
64.95% with every tie cell.

.. list-table:: Spare gates and flops by region, compact layout
   :header-rows: 1

   * - region
     - gates
     - flops
   * - north-east corridor (drive area)
     - 239
     - 13
   * - coefficient centre band (control area)
     - 130
     - 8
   * - lane 1 R/G channel (APB area)
     - 108
     - 10
   * - gap column
     - 126
     - 1
   * - coefficient channels
     - 78 and 91
     - 2 and 0
   * - lane 0 R/G channel, B channel
     - 52, 42
     - 0, 0

Power grid and clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is revision A's, laid over the new outline: TopMetal1 straps 4 um
wide at a 50.4 um pitch from the core's west edge, Metal1 rails, and Metal5
straps over each SRAM. The top level is assumed to run TopMetal2 straps at a
100 um pitch across the block, as for the released levels, and each crossing
with a TopMetal1 strap of the same net is an IR feed point
(``signoff/lgc_compact.power.toml``, generated by ``make
compact-power-sources``). The clock tree is the grade's, with the spare flops
among its sinks and each SRAM clock pin 0.1 ns ahead of its read registers'
mean arrival at slow; the own skew check holds the pixel clock within 0.6 ns
at every corner.
