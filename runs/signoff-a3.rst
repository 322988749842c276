signoff-a3: revision A signed off
=================================

The first run on the frozen RTL (commit 87e7d2e, with each lane's table read
word registered before the lane choice) and the allowed byte address bits.
The layout was rebuilt from a clean checkout of commit e05904e with
``make gds`` and signed off with ``signoff run signoff/lgc.toml --record``,
which also wrote ``runs/signoff.csv``. Then ``make own-checks`` ran on the
same files.

::

    SIGNOFF PASS lgc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 1061 s
    PASS  lvs          11 of 11 items passed, 427 s
    own checks passed: scan-shift four-state clock-skew topmetal2

Registering the read word took the global route overflow at the first
global route from 193 tracks (signoff-a2) to 2, all on edges with free tracks.
The read return is no longer among the worst paths; the worst setup path at
the slow corner is now in a lane.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup slack, func (ns)
     - +0.376
     - +1.108
     - +1.335
   * - hold slack, func (ns)
     - +0.387
     - +0.208
     - +0.109
   * - setup slack, shift (ns)
     - +5.453
     -
     - +6.609
   * - hold slack, shift (ns)
     - +0.387
     -
     - +0.109
   * - pix_clk skew, own script (ns)
     - 0.308
     - 0.276
     - 0.249
   * - insertion delay, own script (ns)
     - 1.778 to 2.087
     - 1.157 to 1.433
     - 0.805 to 1.055

Other figures: 34,094 cells after synthesis (33,248 without buffers and
ties, 3,630 registers), 41,172 placed, cell area 584,006 um2, utilization
58.6% of a 1,889.28 x 1,247.40 um core (die 1,909.44 x 1,270.08 um), clock
skew 0.279 ns and clock-pin slew 79 ps at typical by sign-off, 2.49 m of wire
and 289,149 vias, static IR drop 0.06% (0.74 mV) at 44.4 mW on the workload,
DRC 0 and LVS clean. Coverage 100% of lines and branches, mutants 28 of 30
and 17 of 20.

The IR-drop figure rests on feed points at every crossing of the block's
TopMetal1 straps with top-level TopMetal2 lines at a 100 um pitch; the drop
of the top level's own grid is not in it.
