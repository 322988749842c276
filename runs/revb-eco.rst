revb-eco: drive pins to the north edge
======================================

Revision B moves the 99 drive pins (``drv_data[95:0]``, ``drv_valid``,
``drv_line_start``, ``drv_frame_start``) from the upper half of the east edge to
the east half of the north edge, and tightens both pixel budgets from 2.55 to
3.27 ns. ``make revb`` runs ``eco/revb.tcl`` on revision A's final database
and writes ``build/lgc_revb/final.{odb,def,v,gds}``. The first trial, recorded below, started from an earlier revision A database
(80 um gap column); the whole ECO takes about 15 seconds on 8 threads. The
last section records the sign-off of revision B on the signed-off revision A.

Pins and repair
---------------

The pins are spread over the corridor, from x = 1,481.5 to 1,882.6 um (the
interpolation column's east edge and the core's east edge, less the 10 um
halo), at a pitch of 4.05 um on Metal2. Their order, in
``eco/pins_revb.txt``, follows the x of each port's drive register in the
revision A layout of the current flow (200 um gap column). The registers there
stand between x = 660 um (``drv_line_start``, in the gap column) and
1,876 um. Their order changes with each placement of revision A: between the
layouts with the 80 and the 200 um gap column, 39% of the pairs of drive ports
swap places. Where a later revision A places them differently, some nets
cross, and the timing below leaves room for that.

Each drive port is fed from its register through the port buffer and up to
three hold buffers of revision A, 199 buffers in all. These buffers and their
nets are the only objects open to the repair; every other cell and net,
the clock tree included, is dont_touch. With the pins moved, the last buffer
of each chain drives up to a millimetre of wire. Timing alone did not need
a change:

.. code-block:: text

    pins moved, old buffers kept, port nets routed again (slow corner)
    drv_line_start (output)    5.74    4.16    1.57 (MET)
    output10031/X (sg13g2_buf_1)   cap 0.126 pF   slew 0.799 ns

The repair therefore works on slew: ``repair_design`` keeps 90% of the kit's
2.5 ns limit in hand on the drive nets (``REVB_SLEW_MARGIN`` in
``eco/config.mk``), which holds the port edges near those of revision A, whose
port buffers stood beside the pins. ``repair_timing -setup`` then finds no
drive path to mend. Unchanged cells are locked during legalization, the wires
of the 427 changed nets are destroyed, and the incremental global route and
detailed route rebuild them.

Changes against the 4% budget (40,778 standard cells in revision A, so at most
1,631):

.. list-table::
   :header-rows: 1

   * - change
     - cells
     - detail
   * - added
     - 130
     - 129 buffers (75 ``buf_1``, 44 ``buf_2``, 10 ``buf_4``) and one antenna
       diode from the router
   * - resized
     - 81
     - port and hold buffers, 72 to ``buf_2`` and 9 to ``buf_4``
   * - moved
     - 75
     - 70 of the resized buffers, and 5 port and hold buffers that the repair
       moved without resizing
   * - all changed cells
     - 216
     - 0.53% of revision A

Sign-off's frozen figures agree: ``cells_added=129`` (it leaves out the diode),
``cells_removed=0``, ``cells_resized=81``, ``cells_moved=75``.

Timing at 3.27 ns
-----------------

Before and after, from the flow's own extraction (slow and fast rules, scan
pins free), worst port slack in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, slow
     - revision B, slow
     - revision A, fast
     - revision B, fast
   * - drive outputs, setup
     - +2.094
     - +2.113
     - +3.108
     - +3.096
   * - drive outputs, hold
     - +0.448
     - +0.526
     - +0.152
     - +0.183
   * - pixel inputs, setup
     - +0.183
     - +0.182
     - +2.422
     - +2.422
   * - pixel inputs, hold
     - +0.378
     - +0.379
     - +0.113
     - +0.113
   * - worst drive port slew (ns)
     - 0.158
     - 0.273
     -
     -

Revision B with sign-off's parasitics and ``constraints/lgc_revb_func.sdc``
(test pins held), worst port slack in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - drive outputs, setup
     - +2.223
     - +2.858
     - +3.175
   * - drive outputs, hold
     - +0.588
     - +0.332
     - +0.189
   * - pixel inputs, setup
     - +0.239
     - +1.657
     - +2.428
   * - pixel inputs, hold
     - +0.404
     - +0.247
     - +0.139

The pixel input with the least slack is ``pix_valid`` into the table
controller's state register, which the ECO does not touch.

Routing, equivalence and sign-off
---------------------------------

The detailed route ended with 0 violations. It found 18 antenna violations on
the new wires and cured them with jumpers and one diode, and
``check_antennas`` then reported none. The final netlist was proved equal to
the RTL from which revision A was synthesized (commit e20026a's parent), with
the project's equivalence rule:

.. code-block:: text

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 10

The sign-off subset (frozen, slack, electrical, clocks, routing, antenna,
placement, macros, grid, sdc, constrained, exceptions) passed eight checks
and failed four:

.. code-block:: text

    ERROR frozen      yosys: Cannot add cell `\pix_clk_trunk_0' because a signal with
                      the same name was already created (start.v, revision A)
    FAIL  electrical  _31622_/B1 2.714 ns, lane_0.coef_b.memory/A_ADDR[2] 0.6289 ns,
                      rebuffer3577/X 628.1 fF
    FAIL  slack       setup/func/slow: -0.60879 ns, table_control.state[1] to
                      table_control.read_data[24]; 6 of 7525 endpoints miss
    FAIL  clocks      slew/typ: 267.35 ps, 13 of 3500 clock pins over 150 ps

All four come from the revision A database in ``build/lgc``. In the flow's
extraction the same pins and paths fail there before the ECO, the worst clock
pin slew is the same before and after, and the ECO changes no cell outside the
drive chains. Its trunk
buffers share their names with their nets, which the current clock script no
longer does, so the frozen check cannot read the start layout. On copies of
both DEF files with the trunk nets renamed, frozen passed all seven items
(ports, logic, clock tree, pins, pin order and outline, with only the 99 drive
pins excepted).

Revision A of the current flow
------------------------------

The same ``make revb`` on a revision A database of the current flow (200 um
gap column, 41,303 cells) placed the pins from x = 1,601.0 to 1,882.6 um at
2.84 um, added 106 cells, resized 76 and moved 67. Drive outputs kept +1.510 ns
of setup slack at the slow corner and +0.184 ns of hold at the fast one, the
worst port slew was 0.349 ns, and the router and antenna checker reported no
violation. That netlist was proved equal to the committed RTL.

Sign-off of revision B
----------------------

``make revb`` on the signed-off revision A (run signoff-a3, frozen RTL),
then ``signoff run signoff/lgc_revb.toml --record`` and the own checks on
``build/lgc_revb``, from a checkout of commit 4e47ed7::

    SIGNOFF PASS lgc_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
    PASS  drc          3 of 3 items passed, 1225 s
    PASS  lvs          11 of 11 items passed, 498 s
    own checks passed: scan-shift four-state clock-skew topmetal2

.. list-table::
   :header-rows: 1

   * - figure
     - revision B
   * - cells added, resized, moved, removed
     - 94, 86, 83, 0 (at most 263 of 41,172 placed cells, 0.64%, against 4%)
   * - nets rerouted
     - 304
   * - setup slack, func, slow / typ / fast (ns)
     - +0.358 / +1.108 / +1.335
   * - hold slack, func, slow / typ / fast (ns)
     - +0.387 / +0.208 / +0.109
   * - pixel and drive budgets
     - 3.27 ns outside, met in every mode and corner
   * - clock skew, sign-off; own script at slow (ns)
     - 0.279; 0.308 (the tree is unchanged)
   * - static IR drop
     - 0.06% at 44.6 mW
   * - DRC, LVS
     - 0 markers, clean

The frozen check compares revision B with revision A's final DEF: ports,
logic, clock tree, pins, pin order and outline are unchanged but for the 99
drive pins. The equivalence and rtl checks prove the final netlist equal to
the frozen RTL.
