synth-segments: cell count and the choice of SEGMENTS
=====================================================

The first synthesis of the whole block (flat, registers kept by name, slow
corner Liberty with the technology LEF for wire estimates) was run at 12
segments, and copies of the RTL at 8 and 16.

.. list-table::
   :header-rows: 1

   * - SEGMENTS
     - cells
     - registers
     - buffers and ties
     - cell area without SRAMs (um2)
   * - 8
     - 33,948
     - 3,500
     - 777
     - 461,842
   * - 12
     - 35,002
     - 3,668
     - 954
     - 479,661
   * - 16
     - 36,037
     - 3,836
     - 1,147
     - 496,927

One segment costs about 260 cells, against the plan's 350. The estimate of
32,000 cells is missed at every allowed value, so we set ``SEGMENTS`` to 8, the
nearest, and the block stays about 6% over the estimate. The function is
unchanged: throughput and latency do not depend on ``SEGMENTS``.

A build that kept the hierarchy gave about 16,700 cells a lane (five SRAMs
included), 1,874 for the table control, 615 for the APB slave and 35 for the
flag pipe. The lanes' multipliers and sums are most of the block, as planned.

Synthesis reported the C4 three-term sums 0.65 ns short on its per-path view,
while its own layout estimate met 7.272 ns. The placement runs settle this.
