place-compact-1: first placement and global route of the compact outline
=========================================================================

Level ``lgc_compact`` was placed and routed for the first time in its slot of
1,813.44 x 1,209.60 um, from revision A's netlist, with the grade's placement
plan, repair margins and spare field, revision B's pins and the released gap
column of 200 um. Starting utilization is 62.01%. Each idea below was judged
at placement and on the first global route, which the routing step runs on
the clock-tree stage; ``make compact-trial-route`` repeats that route with the
same settings and draws the congestion map from its guides
(``scripts/congestion_map.py``). Slacks are the flow's worst setup path of each
class at the slow corner. At placement the clocks are ideal. Every run took
under a minute to GDS at 8 threads.

Placements that stopped
-----------------------

.. list-table::
   :header-rows: 1

   * - settings
     - outcome
     - cause
   * - released density limits (open areas 0.12), the grade's 60 um drive bank
     - GPL-0301, 116% in region ``drive_bank``
     - the bank's 6,287 um2 of registers in 192.32 x 60 um of the corridor,
       whose blockage leaves 47% of it to the placer
   * - placer density 0.70, open areas 0.20, 80 um bank
     - FLW-0063, no room for APB spare cluster 6
     - no free spot in the box around the APB slave's placed cells, in lane
       1's R/G channel, at the higher density
   * - open areas 0.18, 80 um bank
     - GPL-0302 (density raised to 0.69), then FLW-0063 as above
     - too little room in the open areas for the cells beyond the channels

The bank went to 80 um (41% of its box). With it, the released 0.12 let the
placer through only by raising its density over the whole core to 0.88
(GPL-0302, a later check at global placement), so the open areas went to 0.25
for the first whole run.

First placement and global route
--------------------------------

With open areas at 0.25 the placer still raised its density over the whole
core from 0.65 to 0.69 (GPL-0302). Density per region in the placed layout
(``make compact-check-floorplan``), against revision A's placement:

.. list-table::
   :header-rows: 1

   * - region
     - revision A
     - first placement
     - adopted (open areas 0.30)
   * - lane 0 / lane 1 coefficient channel
     - 56.6 / 57.2%
     - 62.3 / 62.5%
     - 61.4 / 61.2%
   * - lane 0 / lane 1 R/G channel
     - 53.5 / 54.5%
     - 59.9 / 63.6%
     - 58.8 / 62.9%
   * - coefficient centre band / B channel
     - 20.9 / 24.9%
     - 30.2 / 38.1%
     - 29.7 / 40.0%
   * - gap column
     - 24.1%
     - 37.5%
     - 38.2%
   * - north-east / south-east corridor
     - 25.1 / 25.0%
     - 41.9 / 35.5%
     - 43.6 / 36.1%

Lane 1's R/G channel is the densest region, as the plan expects. The APB slave
sits in its west part, between the APB pins and the table controller.

Worst setup path by class, slow corner, flow timing:

.. list-table::
   :header-rows: 1

   * - class
     - placed, first
     - placed, adopted
     - global route, first
     - global route, adopted
   * - SRAM read, worst
     - +1.180
     - +1.180
     - +1.042
     - +1.187
   * - multiplier R2 to R3, lane 0 / 1
     - +1.552 / +1.577
     - +1.603 / +1.599
     - +1.072 / +0.951
     - +1.212 / +0.834
   * - colour sum R3 to R4, lane 0 / 1
     - +1.016 / +1.036
     - +1.024 / +1.063
     - +0.292 / +1.236
     - +1.158 / +1.187
   * - interpolation R8 to R9, lane 0 / 1
     - +2.011 / +1.665
     - +1.998 / +1.957
     - +1.939 / +1.594
     - +1.673 / +1.643
   * - ``pix_valid``
     - +1.949
     - +2.038
     - +1.695
     - +1.938
   * - drive outputs
     - +3.186
     - +3.161
     - +2.808
     - +2.714
   * - APB ports
     - +0.464
     - +0.416
     - +0.350
     - +0.428

The global-route column is after the repair on global routes. The first
layout's colour sum of lane 0 read +0.292 ns there and came back to over
+1 ns on the routed wires.

The first global route began with 17,455 tracks of overflow and ended with 55
(Metal2 41, Metal3 8, Metal4 6), the tightest area at (792.0, 460.8) um at
109% of what detailed routing can fill. Detailed routing ended clean. The
congestion map (``place-compact-1-first.png``, worst layer a gcell) shows where:

.. figure:: place-compact-1-first.png

   First global route: gcells by their worst layer's usage over capacity.

- Metal3 over capacity on seven edges, all at the east ends of the two
  coefficient B banks where they meet the gap column (x 785 to 792 um, y 490
  and 713 to 864 um). Horizontal routes from the centre band and the channels
  turn into the gap column there.
- The densest routing region is lane 1's R/G channel (Metal3 73.7% on
  average, Metal5 64.3%), then lane 0's (52% and 50%).
- A ring at 95 to 100% around the interpolation SRAMs' pin edges and along
  the column's east edge, and the drive pins' approach in the north-east
  corner.

This layout passed every sign-off check but the record (setup +0.773 ns,
hold +0.115 ns, DRC and LVS clean).

APB slave box (dropped)
-----------------------

The plan puts the APB slave in the corridor's south part above its pins, to
take it out of lane 1's R/G channel. A box of 192.32 x 140 um there for its
197 registers (46%) raised the first global route's overflow from 55 to 214
tracks (Metal4 131) and cut the APB port paths from +0.415 to +0.085 ns at
routing, since the read-data logic stays near the table controller and the
SRAM write bus. The slave is left to the placer, and the ``apb`` word stays in
the placement plan script.

Open areas at 0.30 (adopted)
----------------------------

Revision A's cell area per region put into the compact regions gives 62% in
the channels and 29% in the open areas (doc/plan.rst). With the open areas
allowed 0.30 the placer keeps its density of 0.65, and cells move from the
channels to the open areas by about one point:

.. list-table::
   :header-rows: 1

   * - figure
     - open areas 0.25 (first)
     - open areas 0.30 (adopted)
   * - placer density
     - raised to 0.69
     - 0.65
   * - overflow at the first routes
     - 17,455 tracks
     - 16,831 tracks
   * - overflow after global routing
     - 55 (Metal2 41, Metal3 8, Metal4 6)
     - 36 (Metal2 26, Metal3 3, Metal4 6, Metal5 1)
   * - tightest area
     - (792.0, 460.8) um, 109%
     - (792.0, 446.4) um, 107%
   * - Metal3 edges over capacity (map)
     - 7
     - 3
   * - flow setup at slow, routed
     - +0.415 ns
     - +0.438 ns
   * - sign-off setup / hold
     - +0.773 / +0.115 ns
     - +0.772 / +0.115 ns
   * - wire length (sign-off)
     - 2,627,500 um
     - 2,520,200 um

.. figure:: place-compact-1-adopted.png

   First global route of the adopted layout.

The coefficient banks' east ends stay the tightest spots, at two Metal3 and
one Metal5 edge over capacity, and one Metal2 edge at lane 1's R/G channel's
west end (7 wires on 5 tracks). Detailed routing ended with no violation in
both layouts.

Not judged
----------

The gap column was not narrowed, because the hot spots lie along its edges.
The map's capacity model is the router's in tracks and adjustments, but it
leaves out the power grid, which takes 17 to 19% of Metal2, Metal4 and Metal5
in the router's own count, so it reads those layers low. The router's overflow
figures above are its own.
