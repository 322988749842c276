revb-pin-order: revision B's drive pins in bus order
=====================================================

Revision B's first pin order followed the x of each drive register in one
placement of revision A. It interleaved the lanes (``drv_data[11]``, ``[9]``,
``[8]``, ``[7]``, ``[10]`` ... with lane 1 bits among lane 0's) and changed
with every placement, so the top level could not route to it without
crossings, nor rely on it.

``eco/pins_revb.txt`` now holds revision A's east-edge order, south to north,
laid out west to east along the north edge: ``drv_data[48]`` to
``drv_data[95]``, then ``drv_valid``, ``drv_line_start`` and
``drv_frame_start``, then ``drv_data[47]`` down to ``drv_data[0]``. A bus
from the east edge that turns north keeps its order. The ECO places the pins
from that file and does not read the placement, and the read-back of the
views checks the abstract against the file (``pin_order`` in
``build/lgc_revb/reports/views_check.rpt``).

Both orders were run by ``make revb`` on the same revision A database (the
flow is unchanged since commit 2c8314a and repeats exactly at 8 threads), the
earlier order with
``REVB_PIN_ORDER`` pointed at the file of commit 2c8314a. Figures from the
ECO's own reports (``build/lgc_revb/reports/eco.rpt`` and
``6_final_ports.rpt``, flow extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - revision A at 3.27 ns
     - placement order
     - bus order
   * - cells added, resized, moved
     -
     - 94, 86, 83
     - 84, 71, 68
   * - share of the 4% budget (1,646 of 41,172 cells)
     -
     - 263 cells, 16%
     - 223 cells, 14%
   * - nets rerouted
     -
     - 299
     - 289
   * - drive outputs, setup, slow (ns)
     - +2.169
     - +2.093
     - +2.044
   * - drive outputs, hold, fast (ns)
     - +0.150
     - +0.166
     - +0.167
   * - worst drive port slew, slow (ns)
     - 0.157 (``drv_data[54]``)
     - 0.315 (``drv_data[17]``)
     - 0.323 (``drv_data[14]``)

The bus order costs 49 ps of drive-output setup slack, which keeps more than
2 ns, and 8 ps of port slew. It needs fewer buffers than the placement order.
Lane 0's registers stand in the north of the east corridor, nearest the east
end of the span, where lane 0 now lands. The router finished with 0 violations and
the antenna checker with none.

Sign-off
--------

``signoff run signoff/lgc_revb.toml --record`` on that build::

    PASS  frozen       7 of 7 items passed
    PASS  drc          3 of 3 items passed, 931 s
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS lgc_revb: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - placement order (signoff-final)
     - bus order
   * - setup slack, func, slow (ns)
     - +0.358
     - +0.358
   * - hold slack, fast (ns)
     - +0.109
     - +0.109
   * - cell area (um2)
     - 585,070
     - 585,024
   * - wire length (um)
     - 2,538,790
     - 2,538,750
   * - power (mW)
     - 44.55
     - 44.55

The worst setup path of revision B is ``pix_valid`` into the table
controller's state register in both, which the ECO does not touch.
