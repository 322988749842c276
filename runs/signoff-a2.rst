signoff-a2: revision A after parasitic matching and the wider gap
=================================================================

``make signoff`` on commit 553f10e: the flow now extracts each corner as
sign-off does (LEF via resistance, capacitance times 1.12 at slow and 0.88 at
fast), the gap column is 200 um wide, leaf clusters are held to 80 um, and the
trunk's nets no longer share their buffers' names. The RTL is that of
signoff-a1. The verdict was SIGNOFF FAIL with 28 checks passed::

    FAIL  structure    unread_input: 2 unread inputs not listed under [[allow]]
                       what = "unread_input": apb_paddr[0], apb_paddr[1]
    ERROR record       runs/signoff.csv has no row for lgc

Both byte address bits are ignored by the interface, so they are now listed
with that reason; the record is written by the next run.

With the netlist readable, equiv, rtl, crossings, gatesim (RTL, synthesized
and final netlists from three random starts and all ones), power and ir ran
and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-a1
     - signoff-a2
   * - setup slack, func, slow (ns)
     - -0.444
     - +0.649
   * - hold slack, func, fast (ns)
     - +0.078
     - +0.112
   * - hold slack, shift, fast (ns)
     - +0.088
     - +0.116
   * - clock skew, sign-off (ns)
     - 0.276
     - 0.210
   * - clock-pin slew at typical (ps)
     - 195
     - 77
   * - electrical misses
     - 2
     - 0
   * - global route overflow (tracks)
     - 9,777
     - 193
   * - static IR drop (% of supply)
     - not run
     - 0.04 (0.5 mV)
   * - power on the workload (mW)
     - not run
     - 44.2
   * - cell area (um2)
     - 571,505
     - 576,836

The project's own checks passed: scan shift through all eight chains,
four-state RTL and netlist, pixel-clock skew 0.228, 0.215 and 0.216 ns at
slow, typical and fast, no TopMetal2. DRC took 17 minutes and found nothing.
