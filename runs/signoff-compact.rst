signoff-compact: sign-off of the compact derivative
===================================================

The adopted layout of run place-compact-1 (open areas at 0.30, ``final.def``
sha256 prefix 5e7690fda132, the same from every rebuild at 8 threads) was
signed off with ``signoff run signoff/lgc_compact.toml`` in a folder of its
own. Every check passed but the record, which had no row for the new level
yet, in 18 minutes::

    SIGNOFF FAIL lgc_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A second whole run of the same layout with ``--record`` wrote the level's
rows into ``runs/signoff.csv``. The own checks (``make compact-own-checks``)
passed on the same layout: scan shift through the eight chains (998 cycles),
four-state on the RTL and the final netlist, skew, no TopMetal2, the IR feed
points on their straps and the spare count by type.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.772
     - +0.353
   * - func, typical
     - +1.160
     - +0.221
   * - func, fast
     - +1.367
     - +0.115
   * - shift, slow / fast
     - +4.870 / +6.397
     - +0.353 / +0.115

The worst setup path of each class at slow (``make compact-signoff-classes``
on the run's netlist and slow parasitics) and the worst hold path at fast
(``make compact-signoff-classes-hold``). The last two rows are the SRAMs'
input pins, where hold binds:

.. list-table::
   :header-rows: 1

   * - class
     - setup, slow
     - what limits it
     - hold, fast
   * - SRAM read, worst (lane 1 interpolation G)
     - +1.186
     - the SRAM's clock to read data, 5.58 ns
     - +1.572 (lane 1 coefficient B)
   * - multiplier R2 to R3, lane 0 / 1
     - +1.288 / +1.140
     - a ``buf_1`` (0.54 ns) / a repair inverter (0.58 ns)
     - +0.147 / +0.152
   * - colour sum R3 to R4, lane 0 / 1
     - +1.078 / +1.234
     - ``product_sum_r3`` clock to output
     - +0.162 / +0.185
   * - interpolation R8 to R9, lane 0 / 1
     - +1.870 / +1.586
     - a fanout buffer / ``delta_r8`` clock to output
     - +0.147 / +0.161
   * - add, round and clamp R9 to R10, lane 0 / 1
     - +1.074 / +1.051
     - an ``a21oi_1`` / a repair inverter
     - +0.135 / +0.127
   * - ``pix_valid``
     - +1.909
     - an ``o21ai_1`` in the controller
     - +0.217
   * - pixel inputs
     - +2.354
     - the input delay cell
     - +0.215
   * - drive outputs
     - +2.839
     - the drive register's clock to output
     - +0.194
   * - APB ports (``apb_penable`` to ``apb_prdata``)
     - +0.772
     - three gates and the port buffers, 1.01 of 1.78 ns
     - +0.189
   * - SRAM address and control
     - +1.471
     - 
     - +0.153
   * - SRAM write data and mask
     - +1.735
     - 
     - +0.118

The worst setup path of the derivative is the APB read path from
``apb_penable`` to ``apb_prdata``: with 9 ns outside the block on each side
of a 20 ns cycle it has 1.78 ns, and uses 1.01. The first register-to-register
class is the SRAM read at +1.186 ns. The multipliers, left to the placer,
keep +1.14 ns or more. Hold is least at the SRAMs' write data and mask
(+0.118 ns, a ``command_data`` register of the table controller into lane 1's
interpolation G) and on a staged APB data bit from its input port
(+0.113 ns in the class report, +0.115 ns in sign-off's timing).

Clock, power and layout
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - pixel-clock skew, slow / typ / fast
     - 0.482 / 0.383 / 0.309 ns, limit 0.6
     - own check, 3,469 sinks with the spare flops and SRAM clock pins
   * - SRAM clock pin against its read registers' mean, slow
     - 0.135 to 0.428 ns ahead
     - own check (``--sram-before-r2``)
   * - IR drop
     - 0.036% (0.43 mV), 44.7 mW
     - sign-off, 420 VDD and 396 VSS feed points
   * - cells placed, cell area
     - 47,781 cells, 635,283 um2
     - sign-off
   * - wire length, vias
     - 2,520,181 um, 303,383
     - sign-off
   * - DRC, LVS
     - 0 markers, clean
     - sign-off
   * - spares
     - 866 gates, 34 flops, 2,010 ties, by type as planned
     - own check (``make compact-check-spares``)

The skew is larger than the grade's 0.408 ns at slow. The registers of lane
1's coefficient channel arrive last (2.14 to 2.21 ns), and the SRAM clock
pins first (1.73 to 1.85 ns), since the tree step moves each SRAM clock pin
up the tree until it leads its read registers by 0.1 ns on placement
estimates, and after routing the leads are larger.

Not run
-------

The sign-off command does not time the derivative flat with a top level. The
IR drop rests on the assumed TopMetal2 straps at a 100 um pitch, as for the
released levels.
