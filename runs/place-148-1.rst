place-148-1: first placement of the 148.5 MHz grade
====================================================

The grade was first placed with revision A's floorplan on the released die
(1,909.44 x 1,270.08 um), revision B's pins, synthesis at 6.734 ns and every
tied input on its own tie cell. Starting utilization is 56.10%. Each part of
the grade's floorplan was then judged against that first placement and the
plan's budgets, at placement and global route, and the close ones once more on
sign-off's own timing. Slacks are the worst setup path of each class at the
slow corner (``scripts/path_classes.py``). At placement the clocks are ideal
and the parasitics estimated; register-to-register classes start at
registers, so that the scan enable, which the flow times against ``pix_clk``,
does not hide them.

First placement
---------------

.. list-table::
   :header-rows: 1

   * - class
     - slack (ns)
     - limiting stage
   * - SRAM read, worst (lane 0 interpolation R)
     - +0.513
     - the SRAM's clock to read data, 5.54 of 5.54 ns
   * - SRAM read, best (lane 0 coefficient bank A)
     - +0.740
     - the SRAM's clock to read data, 5.44 of 5.44 ns
   * - multiplier R2 to R3, lane 0 / lane 1
     - +1.087 / +1.026
     - a ``buf_2`` (0.46 ns) / ``component_r2`` clock to output (0.48 ns)
   * - colour sum R3 to R4, lane 0 / lane 1
     - +0.635 / +0.669
     - ``product_sum_r3`` clock to output, 0.49 of 5.5 ns
   * - interpolation R8 to R9, lane 0 / lane 1
     - +1.473 / +1.410
     - ``delta_r8`` / ``inverse_slope_r8`` clock to output
   * - ``pix_valid`` to the table controller
     - +1.142
     - an ``a21o_1``, 0.49 of 1.68 ns
   * - drive outputs
     - +1.506
     - ``drive[11]`` clock to output, 0.60 of 1.74 ns
   * - crossing ``apb_clk`` to ``pix_clk`` / back
     - +4.930 / +4.585
     - ``request_address`` / ``pixel_reset_sync`` clock to output

The SRAM's own clock to read data (5.4 to 5.6 ns at slow with the 5% late
derate) is nearly the whole read path. By lane and memory, at this first
placement and in the signed-off layout (run signoff-148, where the last
column is the own skew check's lead of the SRAM's clock pin over its read
registers' mean at slow):

.. list-table::
   :header-rows: 1

   * - SRAM
     - first placement (ns)
     - signed off (ns)
     - clock lead (ns)
   * - lane 0 coefficient bank A
     - +0.740
     - +0.819
     - 0.173
   * - lane 0 coefficient bank B
     - +0.697
     - +0.856
     - 0.201
   * - lane 0 interpolation R
     - +0.513
     - +0.624
     - 0.109
   * - lane 0 interpolation G
     - +0.621
     - +0.628
     - 0.159
   * - lane 0 interpolation B
     - +0.597
     - +0.698
     - 0.141
   * - lane 1 coefficient bank A
     - +0.672
     - +0.779
     - 0.187
   * - lane 1 coefficient bank B
     - +0.600
     - +0.853
     - 0.294
   * - lane 1 interpolation R
     - +0.581
     - +0.613
     - 0.089
   * - lane 1 interpolation G
     - +0.619
     - +0.628
     - 0.106
   * - lane 1 interpolation B
     - +0.608
     - +0.622
     - 0.076

Ideas at placement
------------------

.. list-table::
   :header-rows: 1

   * - class
     - first placement
     - drive bank, controller box, ``pix_valid`` tree
     - the same with R2 strips
     - the same with multiplier clusters
     - the same with R2 under their pins
   * - SRAM read, worst
     - +0.513
     - +0.483
     - +0.426
     - +0.128
     - +0.642
   * - multiplier R2 to R3, worst
     - +1.026
     - +1.265
     - -2.481
     - -2.543
     - +1.259
   * - colour sum R3 to R4, worst
     - +0.635
     - +0.665
     - +0.528
     - -0.173
     - +0.780
   * - interpolation R8 to R9, worst
     - +1.410
     - +1.297
     - +1.266
     - -4.433
     - +1.347
   * - ``pix_valid``
     - +1.142
     - +1.838
     - +1.982
     - +1.929
     - +1.757
   * - drive outputs
     - +1.506
     - +2.662
     - +2.728
     - +2.599
     - +2.712

- **Drive bank, controller box and pix_valid tree.** The 99 drive registers
  are held to a 60 um band under the north-east pins, the table controller's
  24 state registers to a 150 x 100 um box beside the west-middle pins, and
  ``pix_valid`` drives a root buffer with one branch for each lane's first
  clock gate and one for the controller. ``pix_valid`` gains 0.70 ns and the
  drive outputs 1.16 ns at placement.
- **R2 strips** (dropped). Each SRAM's read registers were held to a 15 um
  strip along its pin edge. The strip runs the whole SRAM width, so the
  registers lost their order along it, and one multiplier net in lane 0
  reached a 2.38 ns edge.
- **Multiplier clusters** (dropped). Each carry-save multiplier and each
  multiply-add was made one placement cluster (about 720 and 1,470 cells).
  The clusters were placed as blocks away from their registers, and every
  arithmetic class failed by up to 4.4 ns.
- **Multiplier tiles** (dropped). Each lane's nine multipliers were held to
  three rows of three boxes where the first placement had put them. The
  medians of lane 1 do not form a grid, some tiles reached 88% and detailed
  placement failed (DPL-0036, 173 sites short). Without any of this the placer
  already keeps each multiplier's cells within 68 to 290 um.
- **R2 under their pins** (adopted). Each read register is fixed under its own
  read-data pin, just outside the halo, in two rows. Every SRAM read gains.

Sign-off timing of the close candidates
---------------------------------------

At global route the plan's layouts read up to 0.8 ns worse than routed, so
the candidates were also routed and timed by sign-off (``signoff run
signoff/lgc_148.toml -D build=FOLDER --only parasitics,slack`` and ``make
grade-signoff-classes``). All of them have the SRAM clock pins moved 0.1 ns
ahead of their read registers (run signoff-148).

.. list-table::
   :header-rows: 1

   * - class
     - revision A's floorplan
     - drive bank only
     - controller box and tree only
     - drive bank, box and tree
     - the same, R2 under their pins
     - the same, repair margins 0.3 / 0.25 ns
   * - SRAM read, worst
     - +0.532
     - +0.545
     - +0.303
     - +0.419
     - +0.640
     - +0.613
   * - multiplier R2 to R3, worst
     - +0.921
     - +0.841
     - +0.711
     - +0.860
     - +0.344
     - +0.989
   * - colour sum R3 to R4, worst
     - +0.598
     - +0.407
     - +0.214
     - +0.166
     - +0.186
     - +0.796
   * - interpolation R8 to R9, worst
     - +1.294
     - +1.094
     - +1.211
     - +1.214
     - +1.160
     - +1.137
   * - ``pix_valid``
     - +0.703
     - +0.982
     - +1.502
     - +1.466
     - +1.700
     - +1.512
   * - drive outputs
     - +0.804
     - +2.236
     - +1.222
     - +2.363
     - +2.309
     - +2.086
   * - worst setup
     - +0.532
     - +0.407
     - +0.214
     - +0.166
     - +0.186
     - +0.613

Two causes came out of these runs:

- With the controller box, lane 1's coefficient bank B registers were drawn
  across their SRAM toward the table controller's read-back logic. One read
  register stood above its SRAM, 140 um from its pin on the SRAM's south
  edge, and a 194 fF read-data wire left +0.303 ns. Fixing the read registers under
  their pins cured it.
- The colour sums ended 0.2 to 0.4 ns lower in every layout with the plan.
  The flow repaired to 0 ns before routing and 0.05 ns routed, on estimates
  that read these paths about 0.1 ns worse than sign-off, and so left nets
  such as a 225 fF output of an ``a21o_2`` alone. With margins of 0.3 ns and
  0.25 ns the same plan signed off at +0.613 ns, above revision A's floorplan
  on the same die (+0.532 ns), for no more cell area.

The adopted floorplan is the drive bank, the controller box, the
``pix_valid`` tree and the read registers under their pins, with the larger
repair margins. The first placement (revision A's floorplan) and the strips
ran at 4 threads in scratch folders from commit a52ea07, the clusters from
afedc49, the tiles from 2178d4a, and the rest at 8 threads up to commit
9dfbfd9. Runs at 4 and 8 threads of the same commit gave the same placement.
