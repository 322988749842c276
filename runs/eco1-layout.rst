eco1-layout: duty floor and version as a metal-only ECO of the grade
======================================================================

Level ``lgc_148_eco1`` is the grade ``lgc_148`` with spare cells, changed in
metal alone: each of the six subpixels leaves with a duty of 4 where its R10
register holds 1, 2 or 3, and ``ID[15:8]`` reads ``0x02``. ``make eco1`` runs
``eco/lgc_148_eco1.tcl`` on a copy of ``build/lgc_148/final.odb``, routes the
changed nets with every other net held as special wiring, splices them into the
patched DEF and writes ``build/lgc_148_eco1/final.{def,odb,v,gds}``. The figures
below come from ``make eco1`` on the spares layout of commit 00f14b2 (its
``final.def`` has the sha256 prefix 4c2434cff7ff), which gave a ``final.def``
with the prefix 394f508eff05 twice from an empty build folder. The level takes
about half a minute on four threads, and each GDS comparison about a minute.

Duty floor
----------

Each subpixel takes ten spare gates (three NOR3, one NAND3, two OR2, two AND2,
two NOR2) that compute ``nz = |duty[11:3]`` and the three low bits::

    out2 = d2 | (~nz & (d1 | d0))
    out1 = d1 & (nz | d2)
    out0 = d0 & (nz | d2)

The register outputs are tapped where the drive chains (register, port buffer,
hold buffers, port) run on Metal3 or below, as close to the port as that
allows. The early arrival there already meets hold at the fast corner, so the
floor can only add to it. The loads of bits 0 to 2 on the port side move to
the floor's outputs. The scan path from each register's Q is not touched.

The first gate of a subpixel takes the free spare nearest the subpixel's taps,
and the others the spares nearest that gate. Each subpixel then keeps mostly to
one of the twelve drive-bank clusters. Distances are Manhattan, from a gate to
the R10 registers of the bits in its cone:

.. list-table::
   :header-rows: 1

   * - subpixel
     - spares at x (um)
     - spares at y (um)
     - distance to its registers (um)
   * - lane 0, colour 0
     - 1,842 to 1,875
     - 1,219 to 1,227
     - 4 to 61
   * - lane 0, colour 1
     - 1,812 to 1,867
     - 1,162 to 1,178
     - 42 to 161
   * - lane 0, colour 2
     - 1,746 to 1,778
     - 1,170 to 1,178
     - 55 to 150
   * - lane 1, colour 0
     - 1,602 to 1,656
     - 1,170 to 1,178
     - 29 to 121
   * - lane 1, colour 1
     - 1,650 to 1,704
     - 1,170 to 1,178
     - 29 to 113
   * - lane 1, colour 2
     - 1,698 to 1,730
     - 1,170 to 1,227
     - 9 to 92

``build/lgc_148_eco1/reports/eco.rpt`` lists every spare with its place, the
bits that it serves and the nearest and farthest of their registers.

Version
-------

The version bits are combinational in the read path:
``prdata = complete & ~error & ~write ? (busy ? finish_data : local_data) : 0``.
That path runs from the APB inputs to ``apb_prdata`` on the APB budget (9 ns
each way at 20 ns), and it had +0.30 ns of slack in the grade. Two spare
mappings on the port side of bits 8 and 9 missed it:

.. list-table::
   :header-rows: 1

   * - mapping
     - spares layout
     - slow setup slack, prdata 8 and 9 (ns)
   * - grade, no change
     - first
     - +0.320
   * - AND2 for bit 8, MUX2 on ``busy`` for bit 9
     - first
     - -0.019
   * - as above, the cut before the port buffers
     - first
     - -0.211
   * - AND2 for bit 8, INV, AND2 and OR2 for bit 9
     - first
     - +0.078
   * - as above
     - 4c2434cff7ff
     - -0.076

Each gate in series costs 0.24 to 0.38 ns there, so the change went to the
register side, which needs no spare. The cone of ``prdata[8]`` computes
``busy ? finish_data[8] : decode_identity`` and that of ``prdata[9]``
``busy & finish_data[9]``, both qualified by the completed read. The script
finds the single pin where each cone reads its ``finish_data`` bit, checks that
neither reads the other bit and that the path to the cone's root carries no
other load, exchanges the two pins' nets, and exchanges the two port buffers'
outputs. The old bit 8 logic then gives ``prdata[9]``
(``busy ? finish_data[9] : identity``) and the old bit 9 logic ``prdata[8]``:

.. code-block:: text

    _31287_   sg13g2_o21ai_1   A2 from apb_slave.finish_data[8] to apb_slave.finish_data[9]
    _31289_   sg13g2_nor2b_1   B_N from apb_slave.finish_data[9] to apb_slave.finish_data[8]
    apb_prdata[8] now from output13186, apb_prdata[9] from output13185

Spares
------

.. list-table::
   :header-rows: 1

   * - type
     - placed
     - used
     - left
   * - nor3
     - 86
     - 18
     - 68
   * - nand3
     - 62
     - 6
     - 56
   * - nor2
     - 74
     - 12
     - 62
   * - and2
     - 74
     - 12
     - 62
   * - or2
     - 74
     - 12
     - 62
   * - inv, buf, nand2, xor2, xnor2, mux2, a21oi, o21ai
     - 62 each
     - 0
     - 62 each
   * - flop
     - 34
     - 0
     - 34

60 spare gates are used, none resized, moved or added, and their 144 tie
cells stay in place with open outputs. One AND2 and one OR2 (``spare_and2_2``,
``spare_or2_10``) were passed over: the router found no access to one of their
pins among the held wires (DRT-0073), and the next patch took other spares.

Routing with held layers
------------------------

280 nets are rerouted: 144 spare tie nets (now driven but unloaded), 60 new
nets of the floor, 72 drive-chain nets, the two exchanged read-data nets and
the two ``finish_data`` nets. In a session of their own, every other net is
made special with its wire as special wire, so the router can neither route nor
move it. The routed nets' wire lies on Metal2 (3,497 um) and Metal3 (3,811 um),
with 646 um of kept wire on Metal4 and Metal5.

Six of the changed nets have wire on Metal4 or Metal5 and no lower tap: four
drive port nets (three tapped, and the one that the floor cuts for bit 0 of
lane 0, colour 0) and both ``finish_data`` nets. Their wire is kept, a cut
net's going with its moved load, and only the new branches are routed. Four
tries on the spares branch's first layout led there:

- Every touched wire destroyed and routed again on Metal2 and Metal3: the
  routing was clean, but the Metal4 and Via3 shapes of 15 nets were gone, so
  both masks changed.
- Wires kept and the top routing layer at Metal3: the router routes a net with
  wire above its top layer anew, with the same loss.
- Wires kept, top layer at Metal5, the changed nets asked to stay below Metal4:
  seven tapped nets got a new Via3 on their Metal4 trunks.
- As before, with Via3 and Via4 blocked in the scratch session everywhere but at
  the changed nets' own vias: the held shapes came through unchanged. Without
  the request to stay below Metal4, one carried net still got a new via, so
  both are kept.

The routing session checks that each changed net's wire above Metal3 is covered
by, and covers, its shapes from before. The blockages exist only in the scratch
session, and the router's count of 172,140 violations there is between them and
the held nets' vias. On the spliced DEF the router's own rule check finds 0
violations, the wiring check 0 opens or dangling wires and ``check_antennas`` 0
nets. Metal4 and Via3 did not need to open.

Against the grade's ``final.def``, the ECO's has the same components, pins and
special nets, the same entry for each of the 47,641 nets that it does not
change, and for the six nets with kept wire the same statements on Metal4,
Metal5, Via3 and Via4.

Masks
-----

``make eco1-compare-gds`` compares the grade's GDS with the ECO's by XOR of the
merged layers, so a layer whose shapes differ only in how they are cut up is
the same mask:

.. code-block:: text

    mask                         layer   shapes  xor polygons    xor um2
    Metal1.drawing               8/0        274             0      0.000  same mask
    Metal2.drawing              10/0       2165          4975    713.239
    Via1.drawing                19/0        274           455      9.044
    Via2.drawing                29/0        773          2763     27.347
    Metal3.drawing              30/0       1306          1087    796.367
    PASS: 4 masks changed, all allowed

Metal1 lists shape differences where new Via1 cells sit on cell pins, but its
merged layer is unchanged. ``make eco1-compare-gds-bad`` moves one Activ shape
by 0.1 um in a copy of the ECO's GDS (in a contact cell that many cells place),
and the comparison rejects it:

.. code-block:: text

    Activ.drawing                1/0          2        325824   5121.360  not allowed
    FAIL: masks outside the allowed list changed: Activ.drawing

Timing
------

From the flow's extraction (slow and fast rules, scan pins free), the grade's
start database against the ECO's final one, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - grade, slow
     - ECO, slow
     - grade, fast
     - ECO, fast
   * - drive outputs, setup
     - +2.130
     - +0.705
     - +2.802
     - +2.279
   * - drive outputs, hold
     - +0.465
     - +0.473
     - +0.159
     - +0.161
   * - duty bits 0 to 2, setup
     - +2.179
     - +0.705
     - +2.818
     - +2.279
   * - duty bits 0 to 2, hold
     - +0.485
     - +0.691
     - +0.168
     - +0.241
   * - prdata 8 and 9, setup
     - +0.304
     - +0.303
     - +1.157
     - +1.157
   * - whole design, setup
     - +0.304
     - +0.303
     - +1.157
     - +1.157
   * - whole design, hold
     - +0.369
     - +0.369
     - +0.118
     - +0.118

The floor costs the drive outputs about 1.4 ns of their 2.1 ns at the slow
corner. No slew, capacitance or fanout limit is broken in either report.

Equivalence and what was not run
--------------------------------

The final netlist of this run (``make eco1`` on the spares layout of commit
00f14b2, ``final.def`` prefix 394f508eff05) was proved equal, with the
project's equivalence settings, to a scratch copy of the RTL with the floor
after R10 and ``ID[15:8] = 0x02``, and the grade's netlist fails against the
same copy at ``apb_prdata[8]``. The scratch copy was written for this run,
before the level's RTL patch (``eco/lgc_148_eco1/rtl.patch``) was in the
repository, and sign-off (frozen with the held layers, equivalence with the
level's synthesized RTL, DRC, LVS, timing with sign-off's parasitics) was not
run on this layout. Sign-off later proved the level's final netlist equal to
the patched RTL synthesized at 6.734 ns (equivalence, 6 of 6 items) and that
netlist equal to the patched RTL (rtl, 7 of 7) in run release-1.2.

The method was first tried on the released grade with spare gates dropped into
its fill gaps. There, twelve spare pins had no access, because the released
routing ran over them, and the tries continued on the spares branch's first
layout.

Sign-off and the port-buffer fix
--------------------------------

The first whole sign-off run of the level, on the layout above, failed one
item of the electrical check:

.. code-block:: text

    FAIL  electrical   18 of 19 items passed, 136 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: drv_data[0], drv_data[16], drv_data[1]

Where the only net of a drive chain on Metal3 or below was the port's own net,
the floor tapped it, and the AND2 or OR2 of a cut bit then drove the pin
directly. The patch now checks the moved load: where it is the port, a spare
buffer of the same drive cluster takes the floor's output and drives the pin
(``spare_buf_11``, ``spare_buf_12`` and ``spare_buf_6``, 27 to 117 um from
their registers). That uses 63 spares (59 buffers left) and reroutes 286 nets;
the masks that change are the same four, and Metal4 and Via3 stayed held.

A second whole run was started while the first was still in its DRC step,
both writing one folder, so neither run's report stands. The layout with the
buffers (``final.def`` sha256 prefix eef3c0a3f0f3) was then judged by a run
of its own folder, without coverage, mutants, gatesim, rtl, crossings,
antenna, IR drop, DRC and LVS, which wrote the level's rows of
``runs/signoff.csv`` (``--record``). All 20 checks passed:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 63 s
    PASS  electrical   19 of 19 items passed, 78 s
    PASS  slack        39 of 39 items passed, 78 s
    PASS  frozen       15 of 15 items passed, 102 s
    figures: ... setup_slack_ns=0.65077 hold_slack_ns=0.12118 ...

The frozen figures are 0 cells added, removed, resized and moved, and 286 nets
rerouted. The whole run of every check is the release run (release-1.2).

Path classes at sign-off
------------------------

Worst setup at slow and worst hold at fast of each class, on the netlists and
extracted parasitics of release-1.2's sign-off runs (``make
grade-signoff-classes`` and ``make grade-signoff-classes-hold`` with
``SIGNOFF_RUN`` at each level's run), in ns:

.. list-table::
   :header-rows: 1

   * - class
     - setup, grade
     - setup, ECO
     - hold, grade
     - hold, ECO
   * - SRAM reads (worst of ten)
     - +0.651
     - +0.651
     - +1.668
     - +1.668
   * - multipliers R2 to R3 (lane 0, lane 1)
     - +1.090, +0.983
     - +1.090, +0.983
     - +0.147, +0.150
     - +0.147, +0.150
   * - colour sums R3 to R4
     - +0.656, +0.680
     - +0.656, +0.680
     - +0.175, +0.178
     - +0.175, +0.178
   * - interpolation R8 to R9
     - +1.287, +1.294
     - +1.287, +1.294
     - +0.153, +0.157
     - +0.153, +0.157
   * - add, round and clamp R9 to R10
     - +1.030, +0.846
     - +1.030, +0.852
     - +0.146, +0.132
     - +0.145, +0.133
   * - drive outputs
     - +2.229
     - +0.815
     - +0.178
     - +0.179
   * - ``pix_valid``, pixel inputs
     - +1.603, +2.013
     - +1.603, +2.013
     - +0.208, +0.203
     - +0.208, +0.203
   * - APB ports (read data included)
     - +0.713
     - +0.712
     - +0.208
     - +0.208
   * - crossings, APB to pixel and back
     - +3.774, +4.440
     - +3.774, +4.440
     - no hold path
     - no hold path
   * - all
     - +0.651
     - +0.651
     - +0.119
     - +0.119

Only the drive outputs move: the floor's two to four gates take 1.4 ns of
their 2.2 ns. The worst drive path ends at ``drv_data[17]`` (lane 0 colour 1,
bit 1), through the floor. The worst R9 to R10 hold paths start at spare
flops, whose Q feeds the next scan input. Sign-off itself reads hold +0.121 ns
at fast for both levels.
