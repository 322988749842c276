Integration notes
=================

These notes are for the controller's top level, which has one instance of
``lgc``. Ports and registers are specified in the interface specification;
the block's structure is in the plan.

Views
-----

``make views`` writes the hand-off views of every level: revision A under
``build/lgc/views/``, revision B under ``build/lgc_revb/views/``, and the
grade, its ECO level and the compact derivative under their own build
folders (sections below). Every set holds the same files:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - revision B differs in
   * - layout
     - ``lgc.gds``
     - drive pins and their buffers
   * - abstract
     - ``lgc.lef``
     - drive pins on the north edge
   * - timing, functional mode
     - ``lgc_slow.lib``, ``lgc_typ.lib``, ``lgc_fast.lib``
     - port budgets of 3.27 ns
   * - timing, scan shift
     - ``lgc_shift_slow.lib``, ``lgc_shift_fast.lib``
     -
   * - netlist
     - ``lgc.v``
     - drive chain buffers
   * - parasitics
     - ``lgc_slow.spef``, ``lgc_typ.spef``, ``lgc_fast.spef``
     - drive nets
   * - constraints, functional mode
     - ``lgc.sdc``
     - port budgets of 3.27 ns
   * - constraints, scan shift
     - ``lgc_shift.sdc``
     -

The constraints are plain SDC: one command a line, with literal values and
object names, and no variable, condition, procedure or sourced file. Each is
written from the level's constraint files on the routed layout, so every port
budget names its reference register, the register nearest the mean clock
arrival of its clock. The functional file holds the level's budgets: 2.55 ns
outside the block on the pixel inputs and drive outputs in revision A, 3.27 ns
in revision B, the grade, its ECO level and the derivative, and 9 ns on APB.
The shift file holds both clocks at 40 ns (25 MHz) with ``scan_en`` and
``scan_mode`` at 1. The static timing analyzer reads each file on the netlist
with no warning.

Each timing model is written in a session with only its own corner loaded,
from the mode's plain SDC without ``set_driving_cell``, so that the fast view
carries fast clock-to-output delays and no arc counts a driver. The shift
models stand at slow and fast, where shift timing is judged. The models leave
out the exceptions between inner registers (the crossing bounds), which do not
reach the ports. The reset bounds do, and a Liberty check cannot ignore clock
latency, so the top level gives them on the block's pins:

.. code-block:: tcl

    set_max_delay 7.272 -ignore_clock_latency -from <source> -to [get_pins u_lgc/pix_rst_n]
    set_max_delay 20.0 -ignore_clock_latency -from <source> -to [get_pins u_lgc/apb_rst_n]
    set_false_path -hold -to [get_pins {u_lgc/pix_rst_n u_lgc/apb_rst_n}]

The grade and its ECO level bound ``pix_rst_n`` at 6.734 ns, and the shift
mode both resets at 20 ns. The models' setup tables for the two reset pins are
written with ideal clocks, so they hold the delay to the first registers and
their setup or recovery time alone, and the bound above counts nothing twice.
The slow and fast SPEF are the typical extraction with capacitance scaled by
1.12 and 0.88, as the block's sign-off does, because the kit ships one
extraction rule set.

Every view is read back by OpenROAD into ``reports/views_check.rpt`` beside
each level's database. The read-back finds the abstract's supply pins on
TopMetal1 only, the same signal pins in the abstract and in each of the five
models, annotated parasitics on every loaded driver, both clocks in each SDC,
and every port of the level's pin order on its edge in that order.

Model accuracy
~~~~~~~~~~~~~~

``make check-views`` compares each model with its layout. A wrapper with one
instance of the block and an ``sg13g2_buf_4`` on every input, and 20 fF on
every output, is timed twice in each mode and corner that has a model: flat,
with the final netlist and that corner's SPEF, and with the model. Both runs
take the level's plain SDC; the model run gives each budget as a number, the
reference register's clock arrival in the flat run added, and the reset bounds
on the block's pins as above. The check fails where the model reads a port's
setup or hold slack, or an APB read arc's delay, more than 10 ps better than
flat, where a port or arc is timed in one run only, and where an input pin's
capacitance differs from the flat net's load by more than 5% or 0.5 fF. It
lists every port where the model reads more than 50 ps worse. A miss of
optimism that stays stands in ``signoff/pending`` as a row
``views/LEVEL/CLOCK`` with its figure; the check reports the misses under it
as open, and fails on a miss that no row covers, on one beyond its row's
figure and on a row under which nothing misses. The figures below are the
worst over every port, model less flat (a positive figure is optimism), from
the views of release 1.5:

.. list-table::
   :header-rows: 1

   * - level
     - optimism, func slow / typ / fast, shift slow / fast (ps)
     - pessimism, the same (ps)
     - verdict
   * - ``lgc``, ``lgc_revb``
     - +16 / +14 / +11, +16 / +11
     - -20 / -16 / -13, -25 / -13
     - open: ``apb_clk`` ports, row of 0.017 ns
   * - ``lgc_148``, ``lgc_148_eco1``
     - +20 / +17 / +15, +20 / +15
     - -24 / -21 / -17, -24 / -17
     - open: ``apb_clk`` ports, row of 0.021 ns
   * - ``lgc_compact``
     - +7 / +6 / +5, +7 / +5
     - -16 / -11 / -8, -128 / -8
     - passes

The optimism has one cause. ``apb_clk`` enters on the south edge and runs as
one long wire to its first tree buffer: 109 fF of net in revisions A and B,
131 fF in the grade, 77 fF in the derivative. A Liberty pin holds that net as
one lumped capacitance, and the top level's driver reads later through it
than through the routed RC net (0.2198 against 0.2091 ns for
``sg13g2_buf_4`` at slow in revision B), while the model's arcs start from an
ideal ramp at the pin. Every APB-clocked port therefore reads too much setup
slack on its inputs and too much hold slack on its outputs with the model:
16.1 ps at most in revisions A and B, 20.2 ps in the grade and its ECO level,
7.1 ps in the derivative. The pixel clock enters through a trunk buffer at its
pin (19 fF of net), and no port of the pixel clock reads more than 6 ps
better.

The model cannot remove it. The top level should time the APB ports with
extra setup and hold uncertainty on ``apb_clk`` at the block's ports, equal to
the level's worst measured optimism plus a margin of 5 ps, rounded up to the
picosecond:

.. list-table::
   :header-rows: 1

   * - level
     - worst measured optimism (ps)
     - extra ``apb_clk`` uncertainty (ps)
   * - ``lgc``, ``lgc_revb``
     - 16.1
     - 22
   * - ``lgc_148``, ``lgc_148_eco1``
     - 20.2
     - 26
   * - ``lgc_compact``
     - 7.1
     - 13

The margin covers the top level's driver: with ``sg13g2_buf_2`` or
``sg13g2_buf_8`` on every input in place of ``sg13g2_buf_4``, the grade's
worst ``apb_clk`` optimism was 18 and 21 ps at slow, and 14 and 13 ps at fast
(run release-1.5). A driver weaker than ``sg13g2_buf_2`` was not tried; with
one, or to avoid the uncertainty, time the APB interface flat at the top
level's sign-off.

Outputs that read other outputs. In the ECO level, the duty floor's 18
outputs (bits 0 to 2 of every duty) are gates that read the nets of 1 to 4
higher drive bits of the same duty, which are outputs themselves. A Liberty
arc cannot depend on another pin's load, and the model tool times a path
through another output's net with that output at the largest load of its
driver's delay table (0.3 pF for the ``sg13g2_buf_1`` that drives each of
them), which made these outputs' arcs up to 1.47 ns too long. The views build
therefore takes the clock arcs of every output that reads another output from
flat timing in the model's own session, at each point of the model's tables,
with every other output at its constrained load (``flow/reader_arcs.tcl``,
``scripts/model_bounds.py``); the other levels have no such output. The floor
outputs now read within 3 ps of flat in every mode and corner. Their arcs hold
while the outputs they read carry the constrained 20 fF: each fF more on one
of those outputs makes the floor output later, by up to about 6 ps at slow
for ``drv_data[0]``, so the top level keeps those loads within the constraint
or times these outputs flat. The floor outputs and the outputs they read are
listed in each model session's log (``logs/views_model_*.log``).

The model reads worse than flat in two places:

- The reset pins, by up to 0.13 ns of setup in the shift mode of the
  derivative: the ideal-clock tables time the first registers' setup against
  an ideal clock edge.
- Otherwise by at most 25 ps, at APB ports on the other side of the same
  clock pin effect.

Each level's report is ``reports/views_compare.rpt`` beside its database, with
every failing, open and listed port.

Pins
----

The pin order of revision A is ``flow/lgc/pins_reva.txt``: pixel inputs on
the west edge, lane 0 in the north half and lane 1 in the south half, with
valid and syncs in the middle; drive outputs on the upper half of the east
edge; APB in the south-east; clocks, resets and scan in the gap column on the
south edge. Signal pins are on Metal2 (south, north) and Metal3 (west, east).

Revision B moves the drive bus, its valid and syncs to the east half of the
north edge, on Metal2 at a pitch of 2.91 um from x = 1,601.0 to 1,889.4 um.
Their order, in ``eco/pins_revb.txt``, is revision A's east-edge order from
south to north laid out from west to east:

.. list-table::
   :header-rows: 1

   * - position, west to east
     - ports
   * - 1 to 48
     - ``drv_data[48]`` to ``drv_data[95]`` (lane 1, LSB first)
   * - 49 to 51
     - ``drv_valid``, ``drv_line_start``, ``drv_frame_start``
   * - 52 to 99
     - ``drv_data[47]`` down to ``drv_data[0]`` (lane 0, MSB first)

A bus that leaves revision A's east edge and turns north keeps this order
without crossings. The order is part of the interface: it does not depend on
any placement, and the ECO meets it on every rebuild of revision A. All other
pins stay where revision A puts them. ``make revb`` writes revision B under
``build/lgc_revb/``.

.. figure:: layout_revb.png

   Revision B, routed: drive pins (orange) on the north edge above the east
   corridor. Drawn by ``scripts/layout_image.py`` from the DEF of run
   release-1.0.

Clocks and budgets
------------------

``pix_clk`` and ``apb_clk`` are asynchronous. Port budgets count from the
mean clock arrival at the block's registers. The top level's own path to a
pixel input or from a drive output may take at most 2.55 ns in revision A and
3.27 ns in revision B, and the block uses the rest of the 7.272 ns cycle. The
top level's path to or from an APB port may take at most 9 ns of the 20 ns
cycle. ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` follow ``apb_psel``
and ``apb_penable`` through a few gates inside the block, so the APB master
and its interconnect must leave that path its share of the 20 ns cycle.

The pixel data and syncs go straight to registers, but ``pix_valid`` also
decides inside the cycle whether a table access may use the SRAMs and enables
the rank 0 clock gates. In revision B its path to the table controller's
state register has the least margin of any port, +0.358 ns at the slow corner
with 3.27 ns outside (sign-off of run release-1.0):

.. code-block:: text

    pix_valid (in)                      3.270 ns after the mean clock arrival
    input8900/X      sg13g2_buf_4       0.459   fanout 6, 522 fF
    _34323_/Y        sg13g2_inv_4       0.689   173 fF
    _34325_/Y        sg13g2_o21ai_1     0.346
    rebuffer3212/X   sg13g2_buf_2       0.538   fanout 6, 180 fF
    four gates to table_control.state[1]/D  0.776
    slack at the slow corner            +0.358 ns

The path is the same in revision A, where the 2.55 ns budget leaves it
0.72 ns more (at the typical corner sign-off gives +2.496 ns in revision A
and +1.776 ns in revision B). The flow's own timing of revision B read
+0.24 ns on it (run revb-eco); the sign-off figure above is the one to plan
with.

Speed grade 148.5 MHz
---------------------

Level ``lgc_148`` is the same RTL laid out for a 6.734 ns ``pix_clk``
(148.5 MHz, 297 Mpixel/s), for the standard 1920 x 1080, 120 Hz timing of
2200 x 1125 total. It has revision B's die, pins and pin order, so it drops
into the same slot of the second stepping; only its layout inside differs.
``make grade-gds`` builds it in ``build/lgc_148/`` and ``make grade-views``
writes the same set of views as the revisions into ``build/lgc_148/views/``,
read back into ``build/lgc_148/reports/views_check.rpt``. Its constraints are
``constraints/lgc_148_func.sdc``: the released file at the grade's period, the
3.27 ns pixel budgets and a 1.0 ns slew limit on every net. The crossing and
reset bounds follow the period.

The top level's budgets are those of revision B: at most 3.27 ns outside the
block on the pixel inputs and drive outputs, and 9 ns on APB, counted from
the mean clock arrival. At the grade's sign-off in release 1.2 (the layout
of run spares-148) the pixel inputs have +1.603 ns at the slow corner, the
least being ``pix_valid`` to lane 1's first clock gate, and the drive outputs
+2.229 ns. ``pix_valid``
enters a root buffer at its pin, which drives one branch buffer for each
lane's first clock gate and one for the table controller, whose state
registers stand beside the west-middle pins.

.. figure:: layout_148.png

   The 148.5 MHz grade, routed: the drive registers under the north-east
   pins and the spare cells in yellow, densest over the drive bank and the
   control. Drawn by ``scripts/layout_image.py`` from the DEF of run
   spares-148.

Metal-only ECO of the grade
---------------------------

Level ``lgc_148_eco1`` is the grade with the duty floor of the interface
specification and ``ID[15:8]`` at ``0x02``, made in metal alone on the grade's
routed layout with its spare cells. Its die, pins, pin order, clock tree,
cells and their places equal the grade's, and so do its budgets and limits.
Only four masks differ from the grade's GDS (``make eco1-compare-gds``):

.. list-table::
   :header-rows: 1

   * - mask
     - GDS layer
     - changed
   * - Metal1
     - 8/0
     - no (new Via1 landings only, merged shape unchanged)
   * - Via1
     - 19/0
     - yes
   * - Metal2
     - 10/0
     - yes
   * - Via2
     - 29/0
     - yes
   * - Metal3
     - 30/0
     - yes
   * - Via3 and every layer above
     - 
     - no, held by sign-off's frozen layers

The base layers (Activ, GatPoly, contacts and implants) are unchanged, so a
stepping with this ECO reuses the grade's base masks. ``make grade-views``
writes the level's views into ``build/lgc_148_eco1/views/`` (the same files as
the grade's) and reads them back into
``build/lgc_148_eco1/reports/views_check.rpt``. The drive outputs keep their
3.27 ns budget with less margin than the grade's, because the floor adds two
to four gates between each drive register and its pin. The level's timing
models read the 18 floor outputs 0.5 to 1.3 ns worse than the layout (section
Views), so the top level should time them flat.

Compact derivative
------------------

Level ``lgc_compact`` is the released RTL and revision A's netlist in the
smaller slot of a cost-down controller die: a die of 1,813.44 x 1,209.60 um
(2,193,537 um2) with the core 10.08 um in from the west and east edges and
11.34 um in from the south and north edges. Its function, clocks, budgets and
pin order are those of revision B: the drive bus, valid and syncs on the east
half of the north edge in revision B's order, the pixel inputs on the west
edge facing each lane's coefficient channel, and APB, clocks, resets and scan
on the south edge. Pin positions differ from revision B's, since every span
follows the new edges. They are listed in
``flow/lgc_compact/pin_positions.txt`` (side, x, y, layer and port, in um,
made by ``make compact-pin-positions`` from the routed layout), and the
floorplan check holds the placed pins to them.

.. list-table::
   :header-rows: 1

   * - pin group
     - edge
     - span (um)
     - pitch (um)
   * - ``drv_*`` (99)
     - north
     - x 1,602.24 to 1,792.32
     - 1.94
   * - ``pix_*`` of lane 0 (36) / lane 1 (36)
     - west
     - y 855.12 to 1,066.38 / y 143.22 to 354.48
     - 6.04
   * - ``pix_valid``, ``pix_line_start``, ``pix_frame_start``
     - west
     - y 532.56 to 677.04
     - 72.24
   * - APB (89)
     - south
     - x 1,602.24 to 1,792.32
     - 2.16
   * - clocks, resets, scan (22)
     - south
     - x 808.80 to 980.64
     - 8.18

Spans and pitches are taken from the pins' origins.

``make compact-gds`` builds the level in ``build/lgc_compact/`` and ``make
compact-views`` writes the same views as the other levels into
``build/lgc_compact/views/`` and reads them back into
``build/lgc_compact/reports/views_check.rpt``. Its constraints are
``constraints/lgc_compact_func.sdc``: revision A's file with the 3.27 ns pixel
budgets and a 1.0 ns slew limit on every net. The top level's budgets are
those of revision B: 3.27 ns outside the block on the pixel inputs and drive
outputs, and 9 ns on APB.

.. figure:: layout_compact.png

   The compact derivative, routed: the drive bank under the north pins and
   the table controller's box framed, spare cells in yellow. Drawn by
   ``scripts/layout_image.py`` from the DEF of run place-compact-1's adopted
   layout.

Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers inside the block. ``pix_rst_n`` must stay low for at least four
``pix_clk`` and four ``apb_clk`` rising edges with ``pix_clk`` running;
``apb_rst_n`` for four ``apb_clk`` edges. Either may be used alone.

Power
-----

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``, 4 um
wide at a 50.4 um pitch across the core). The block draws nothing on
TopMetal2, which belongs to the top level. The top level should drop
TopMetal2 straps onto them at a pitch of 100 um or less per rail; the block's
IR drop is judged with feed points where its TopMetal1 straps cross such
lines (``VDD`` lines at y = 60 + 100k um, ``VSS`` at y = 110 + 100k um).
These 900 feed points are generated by ``scripts/power_sources.py`` from the
strap settings of the flow and the assumed TopMetal2 pitch (``make
power-sources``) into ``signoff/lgc.power.toml``, which the sign-off
configurations of both revisions and of the 148.5 MHz grade include. The
compact derivative has the same straps and lines over its own die, 816 feed
points in ``signoff/lgc_compact.power.toml`` (``make compact-power-sources``).
The own checks regenerate each file, compare it with the committed one and
find every point on a strap of its net in the routed layout.

The static IR-drop limit of 3% per rail applies to the block's own grid from
those feed points. The top level's drop to the feed points adds to it, so the
controller's grid must stay within its own share of the supply tolerance.

Test
----

Eight scan chains are stitched in the layout: ``scan_in[k]`` to
``scan_out[k]``, chains 0 to 6 on ``pix_clk`` and chain 7 on ``apb_clk``.
``scan_en`` opens the clock gates and disables the SRAMs; ``scan_mode``
bypasses the reset synchronizers. In functional operation both are held at 0.
The shift views (``lgc_shift_slow.lib``, ``lgc_shift_fast.lib`` and
``lgc_shift.sdc``) time the chains with both pins at 1 and both clocks at
25 MHz; each scan input and output has a budget of 10 ns outside the block.

The SRAMs' BIST ports are tied off inside the block, so the SRAMs are tested
in production through the APB port. The test is a testbench of its own
(``tb/lgc_sram_tb.sv``; ``make sram-test`` runs it on the RTL and ``make
sram-test-netlist`` on revision A's final netlist) from which the tester
pattern is made. It holds ``scan_en``, ``scan_mode`` and ``pix_valid`` low,
resets both domains as above, and runs ``pix_clk`` at 137.5 MHz and
``apb_clk`` at 50 MHz. A table write lands in both lanes, so each table is
tested in both lanes at once, and every entry is read back from each lane in
two halves. The march is March C- with a solid and a checkerboard background,
then write, read, write inverse and read inverse with column stripes 2 to 32
columns wide, so that any two columns of a word are written to opposite values
at least once: 40 operations per word.

.. list-table::
   :header-rows: 1

   * - item
     - tested
     - not tested
   * - SRAMs and entries
     - all ten, 256 entries each, in both address orders
     -
   * - columns
     - bank A 59:0, bank B 47:0, interpolation tables 47:0 (129,024 of
       139,264 bits)
     - bank A 63:60 and bank B 63:48, which are tied low, masked off and
       never read
   * - data paths
     - APB to the data inputs of every SRAM, and every SRAM output through
       its pin register to ``apb_prdata``
     - the pixel-side address and select terms, left to scan
   * - faults
     - stuck-at, transition, address decoder, coupling between words and
       between the columns of a word
     - data retention (no pause), reads disturbing a cell (in part only),
       accesses in consecutive ``pix_clk`` cycles, and the macros' BIST
       multiplexers and read delay setting
   * - tester time at 50 MHz APB
     - 153,600 transfers, 1,281,477 ``apb_clk`` cycles (25.63 ms) in
       simulation; 26.11 ms with every access at its upper wait-state bound
     -

The tester time counts two cycles per transfer and the wait states of the
interface specification, section "APB transfers": none for a half 0 write, 6
to 7 for a half 1 write and 7 to 8 for a table read, with no idle cycle
between transfers. Accesses to one SRAM are at least about 22 ``pix_clk``
cycles apart, but each read word is still captured one ``pix_clk`` period
after the SRAM's clock edge, so the read access time is tested at the tester's
``pix_clk``.
