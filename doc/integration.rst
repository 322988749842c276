Integration notes
=================

These notes are for the controller's top level, which has one instance of
``lgc``. Ports and registers are specified in the interface specification;
the block's structure is in the plan.

Views
-----

``make views`` writes the hand-off views of revision A under
``build/lgc/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``lgc.gds``
   * - abstract
     - ``lgc.lef``
   * - timing
     - ``lgc_slow.lib``, ``lgc_typ.lib``, ``lgc_fast.lib``
   * - netlist
     - ``lgc.v``
   * - parasitics
     - ``lgc_slow.spef``, ``lgc_typ.spef``, ``lgc_fast.spef``
   * - constraints
     - ``lgc.sdc``

Each timing view is written in a session with only its own corner loaded,
from constraints without a driving cell on the ports, so that the fast view
carries fast clock-to-output delays. The timing model drops the block's
exceptions that end on inner pins (the crossing and reset bounds), so the
views time those arcs more tightly than the block's own sign-off does. The
slow and fast SPEF are the typical extraction with capacitance scaled by 1.12
and 0.88, as the block's sign-off does.

Pins
----

The pin order of revision A is ``flow/lgc/pins_reva.txt``: pixel inputs on
the west edge, lane 0 in the north half and lane 1 in the south half, with
valid and syncs in the middle; drive outputs on the upper half of the east
edge; APB in the south-east; clocks, resets and scan in the gap column on the
south edge. Signal pins are on Metal2 (south) and Metal3 (west, east).

Revision B moves the drive bus, its valid and syncs to the east half of the
north edge, in the order of ``eco/pins_revb.txt`` (west to east, on Metal2, at
a pitch of 4.05 um above the east corridor). All other pins stay where
revision A puts them. ``make revb`` writes revision B under
``build/lgc_revb/``.

Clocks and budgets
------------------

``pix_clk`` and ``apb_clk`` are asynchronous. Port budgets count from the
mean clock arrival at the block's registers. The top level must give the
pixel inputs and drive outputs at least 7.272 - 2.55 ns of its own path in
revision A (3.27 ns in revision B), and the APB ports 9 ns each way.
``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` follow ``apb_psel`` and
``apb_penable`` through a few gates inside the block, so the APB master and
its interconnect must leave that path its share of the 20 ns cycle.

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

The static IR-drop limit of 3% per rail applies to the block's own grid from
those feed points. The top level's drop to the feed points adds to it, so the
controller's grid must stay within its own share of the supply tolerance.

Test
----

Eight scan chains are stitched in the layout: ``scan_in[k]`` to
``scan_out[k]``, chains 0 to 6 on ``pix_clk`` and chain 7 on ``apb_clk``.
``scan_en`` opens the clock gates and disables the SRAMs; ``scan_mode``
bypasses the reset synchronizers. In functional operation both are held at 0.
The SRAMs' BIST ports are tied off inside the block.
