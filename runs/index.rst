Runs
====

Each row is a run that decided something. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% derate and 220 ps setup uncertainty. Before the clock
tree they use ideal clocks and parasitics estimated from placement. Area is the
standard-cell area without the SRAMs (797,822 um2).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-segments
     - synthesis
     - -0.65 (report), met (layout estimate)
     -
     -
     -
     -
     - 461,842 at 8 segments
     - `synth-segments <synth-segments.rst>`_
   * - place-a1
     - detailed placement, SEGMENTS 12
     - -0.08 (func)
     - -0.08
     - not judged
     - not run
     - not run
     - 533,368 after scan
     - `place-a1 <place-a1.rst>`_
   * - place-a2
     - detailed placement, SEGMENTS 8
     - +0.30 (func)
     - 0.00
     - not judged
     - not run
     - not run
     - 554,086 after repair
     - `place-a2 <place-a2.rst>`_
   * - signoff-a1
     - GDS, whole sign-off
     - -0.444 (func, slow)
     - -2.613
     - +0.078 (fast)
     - 9,777 over the adjusted capacity
     - 0
     - 571,505
     - `signoff-a1 <signoff-a1.rst>`_
   * - signoff-a2
     - GDS, whole sign-off
     - +0.649 (func, slow)
     - 0
     - +0.112 (fast)
     - 193
     - 0
     - 576,836
     - `signoff-a2 <signoff-a2.rst>`_
   * - signoff-a3
     - GDS, SIGNOFF PASS
     - +0.376 (func, slow)
     - 0
     - +0.109 (fast)
     - 2
     - 0
     - 584,006
     - `signoff-a3 <signoff-a3.rst>`_
   * - revb-1
     - revision B ECO, GDS, SIGNOFF PASS
     - +0.358 (func, slow)
     - 0
     - +0.109 (fast)
     - incremental
     - 0
     - 585,070
     - `revb-eco <revb-eco.rst>`_
   * - signoff-final
     - both revisions, SIGNOFF PASS, own checks passed
     - +0.376 (A), +0.358 (B)
     - 0
     - +0.109 (fast)
     - 2 (A)
     - 0
     - 584,006 (A)
     - `signoff-final <signoff-final.rst>`_
   * - revb-pin-order
     - revision B ECO in bus order, GDS, SIGNOFF PASS
     - +0.358 (func, slow)
     - 0
     - +0.109 (fast)
     - incremental
     - 0
     - 585,024
     - `revb-pin-order <revb-pin-order.rst>`_
   * - synth-parts
     - synthesis by module, SEGMENTS 8
     - -0.64 (report, cross-correction alone), met (layout estimate)
     -
     -
     -
     -
     - 463,222 by module, 469,255 flat
     - `synth-parts <synth-parts.rst>`_
   * - release-1.0
     - both revisions from a clean clone, SIGNOFF PASS with the release bars
     - +0.376 (A), +0.358 (B)
     - 0
     - +0.109 (fast)
     - 2 (A), incremental (B)
     - 0
     - 584,006 (A), 585,024 (B)
     - `release-1.0 <release-1.0.rst>`_
   * - place-148-1
     - grade, placement and global route, then sign-off timing of six
       floorplans
     - +0.513 (SRAM read, placement); +0.532 to +0.613 at sign-off
     - 0
     - not judged
     - 3 to 20
     - 0
     - 524,320 at the start, scan flops in
     - `place-148-1 <place-148-1.rst>`_
   * - signoff-148
     - grade, GDS, SIGNOFF PASS
     - +0.613 (func, slow)
     - 0
     - +0.099 (fast)
     - 20
     - 0
     - 616,344
     - `signoff-148 <signoff-148.rst>`_
   * - release-1.1
     - three levels from a clean clone, SIGNOFF PASS with the release bars
     - +0.376 (A), +0.358 (B), +0.613 (grade)
     - 0
     - +0.109 (A, B), +0.099 (grade), fast
     - 2 (A), incremental (B), 20 (grade)
     - 0
     - 584,006 (A), 585,024 (B), 616,344 (grade)
     - `release-1.1 <release-1.1.rst>`_
   * - spares-148
     - grade with its spare field, GDS, whole sign-off
     - +0.651 (func, slow)
     - 0
     - +0.121 (fast)
     - 5
     - 0
     - 638,585, 25,256 of it spares and their ties
     - `spares-148 <spares-148.rst>`_
   * - eco1-layout
     - grade with spares, metal-only ECO to GDS, flow timing (sign-off not run)
     - +0.303 (func, slow)
     - 0
     - +0.118 (fast)
     - held-net routing of 280 nets
     - 0 (router check)
     - 638,585, unchanged
     - `eco1-layout <eco1-layout.rst>`_
   * - eco1-layout, port-buffer fix
     - ECO with three spare buffers at the drive pins, recording sign-off run
       without DRC, LVS, IR drop, mutants and coverage
     - +0.651 (func, slow)
     - 0
     - +0.121 (fast)
     - held-net routing of 286 nets
     - 0 (router check)
     - 638,585, unchanged
     - `eco1-layout <eco1-layout.rst>`_
   * - release-1.2
     - four levels from a clean clone, SIGNOFF PASS with the release bars
     - +0.376 (A), +0.358 (B), +0.651 (grade and ECO)
     - 0
     - +0.109 (A, B), +0.121 (grade and ECO), fast
     - 2 (A), incremental (B), 5 (grade), held nets (ECO)
     - 0
     - 584,006 (A), 585,024 (B), 638,585 (grade and ECO)
     - `release-1.2 <release-1.2.rst>`_
   * - place-compact-1
     - compact derivative, first placement and global route, then open areas
       at 0.30 (adopted); both layouts routed and signed off
     - +0.773 (first), +0.772 (adopted), func, slow
     - 0
     - +0.115 (fast)
     - 55 (first), 36 (adopted); 214 with the APB box (dropped)
     - 0
     - 637,760 (first), 635,283 (adopted)
     - `place-compact-1 <place-compact-1.rst>`_
   * - signoff-compact
     - compact derivative, sign-off of the adopted layout and its recording
       run
     - +0.772 (func, slow; APB port to port)
     - 0
     - +0.115 (fast)
     - 36
     - 0
     - 635,283, 25,256 of it spares and their ties
     - `signoff-compact <signoff-compact.rst>`_
   * - release-1.3
     - five levels from a clean clone, SIGNOFF PASS with the release bars
     - +0.376 (A), +0.358 (B), +0.651 (grade and ECO), +0.772 (compact)
     - 0
     - +0.109 (A, B), +0.121 (grade and ECO), +0.115 (compact), fast
     - 2 (A), incremental (B), 5 (grade), held nets (ECO), 36 (compact)
     - 0
     - 584,006 (A), 585,024 (B), 638,585 (grade and ECO), 635,283 (compact)
     - `release-1.3 <release-1.3.rst>`_
   * - release-1.4
     - five levels from a clean clone, SIGNOFF PASS with the release bars;
       views checked against the layouts (fails at the APB ports on four
       levels), SRAM test
     - +0.376 (A), +0.358 (B), +0.651 (grade and ECO), +0.772 (compact)
     - 0
     - +0.109 (A, B), +0.121 (grade and ECO), +0.115 (compact), fast
     - unchanged layouts
     - 0
     - unchanged
     - `release-1.4 <release-1.4.rst>`_
   * - release-1.5
     - five levels from a clean clone, SIGNOFF PASS with the release bars;
       ECO level's floor outputs timed flat in its models, views check open
       at the ``apb_clk`` ports of four levels under rows of
       ``signoff/pending``
     - +0.376 (A), +0.358 (B), +0.651 (grade and ECO), +0.772 (compact)
     - 0
     - +0.109 (A, B), +0.121 (grade and ECO), +0.115 (compact), fast
     - unchanged layouts
     - 0
     - unchanged
     - `release-1.5 <release-1.5.rst>`_
   * - release-1.6
     - five levels from a clean clone, SIGNOFF PASS with the release bars;
       four-state check with APB transfers and pixel pairs after the resets,
       and its bad inputs in the RTL and the netlist
     - +0.376 (A), +0.358 (B), +0.651 (grade and ECO), +0.772 (compact)
     - 0
     - +0.109 (A, B), +0.121 (grade and ECO), +0.115 (compact), fast
     - unchanged layouts
     - 0
     - unchanged
     - `release-1.6 <release-1.6.rst>`_
