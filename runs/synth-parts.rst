synth-parts: cells by part at 8 segments
========================================

The flat synthesis at ``SEGMENTS`` 8 gives 34,094 standard cells (3,630
registers, 469,255 um2 without the SRAMs), against the estimate of about
32,000 that the block was planned with at 12 segments. To see which parts make
up the difference, we synthesized every module on its own with the settings of
the flat run (``make synth-parts`` on commit fe4e77f, RTL unchanged). A module
that has a row of its own is a black box in the module above it, so the lane
row holds only the lane's own registers and selects.

.. code-block:: text

    module                 instances   cells registers clock_gates buffers    area_um2 cells_in_block
    lgc_cross_correction           2    8788       531           3     199    104088.6          17576
    lgc_interpolation              6    1905       147           3      45     23670.0          11430
    lgc_segment_search             6     226         0           0       1      2010.5           1356
    lgc_gray_index                 2      64         0           0       0       551.0            128
    lgc_lane                       2     891       514          11      50     28798.6           1782
    lgc_flag_pipe                  1      36        33           0       1      1642.0             36
    lgc_table_control              1    1007       428          23      25     26794.4           1007
    lgc_apb_slave                  1     615       199           2      39     13423.6            615
    lgc                            1      18         6           0       8       402.8             18
    sum_of_parts                       33948      3638          71     847    463222.2          33948
    flat_synthesis                     34094      3630          71     844    469254.6          34094
    flat_minus_sum                       146        -8           0      -3      6032.4            146

The modules add up to 33,948 cells, 146 fewer than the flat netlist. The
flat build drops 8 registers that the module runs keep: the top four bits of
the 64-bit write word reach no SRAM, so ``request_data[63:60]`` in the APB
slave and ``command_data[63:60]`` in the table controller go. The module
runs give every port a whole clock period, and the flat build times whole
paths across the module ports. We did not trace the 146 cells further, so
they stay as a row of their own below.

To compare with the estimate we split each module into registers, clock gates,
buffers and the rest, as the estimate does. Registers of the lanes, the
cross-correction, the interpolation and the flag pipe are pipeline registers.
The 294 breakpoint registers (``color_registers`` in the table controller,
3 x 7 x 14) go with the comparators.

.. list-table::
   :header-rows: 1

   * - part
     - estimate (12 segments)
     - measured (8 segments)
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
   * - flat minus the sum of modules
     -
     - 146
     - +146
   * - total
     - 31,700 (about 32,000)
     - 34,094
     - +2,394

The arithmetic makes up the difference. Both multiplier parts cost about 6.2
cells per partial-product bit with their adders: the 18 products of 12 x 12
bits (2,592 bits) with their sums take 16,110 cells, and the six 18 x 15
interpolation products (1,620 bits) with the subtract and the final add take
10,260. The estimate allowed about 5.0 and 4.0 cells a bit.

Three parts come in below the estimate and recover about 5,500 cells of the
6,870. The search at 8 segments (7 breakpoints a color) is half the estimate
at 12. The control and crossing take 1,377 cells against 2,500. Synthesis
builds only 844 buffers, because it leaves the buffering of high-fanout nets
to the layout. Its log names 15 such nets, one of them with 156 register pins
among the C3 product registers of lane 0. The layout adds those buffers in
repair, with the clock tree, so the block has 41,172 placed cells at sign-off
(run signoff-a3).

Not checked: the module netlists were not proved equal to their RTL, since
they only size the parts, and the module runs meet their own clocks without
the block's port budgets. The measured rows hold the module figures, so the 8
registers that the flat build drops are still in the control row, and the 146
cells of the flat build are not split into parts.
