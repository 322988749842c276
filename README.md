# lgc: low-gray chromaticity compensator

`lgc` is the low-gray compensator of a micro-LED display controller, for a
1920 x 1080, 120 Hz panel. Each `pix_clk` cycle it takes a pair of 12-bit
linear RGB pixels and returns, eleven cycles later, a 12-bit PWM duty and a
4-bit current step per subpixel, chosen from measured curves through a 3x3
cross-correction, a breakpoint search and an interpolation. Tables and
breakpoints are loaded over APB4. The block is one flat level in IHP SG13G2
with ten SRAMs, at 137.5 MHz, in a 148.5 MHz grade (level `lgc_148`) that
takes the standard 2200 x 1125 timing at 120 Hz, and in a compact derivative
(level `lgc_compact`) for the smaller slot of a cost-down controller die.

![revision A layout: SRAMs grey, lane 0 blue, lane 1 green, control purple, clock tree red](doc/layout.png)

## Status

**Release 1.6 is signed off.** A clean clone of commit dcc4b4f, built from
an empty folder with `make signoff SIGNOFF_FLAGS=--release`, took 76 minutes
24 seconds with at most 38.0 GB of memory in use and exited 0
([release-1.6](runs/release-1.6.rst)). No layout changed: all five final
layouts are those of release 1.4. The four-state check now starts APB
transfers and sends pixel pairs after the resets, and fails on its bad
inputs in the RTL and the netlist.

- **Design sign-off** (the sign-off command's verdict and the own checks of
  the targets): SIGNOFF PASS with the release bars on all five levels
  (revision A 30 checks, revision B 31 with the frozen check, the 148.5 MHz
  grade 30, its ECO level 31 with the frozen check, the compact derivative
  30), every main figure within 2% of `runs/signoff.csv`, and the own checks
  (scan shift, four-state, skew, TopMetal2, IR feed points, spares) passed on
  each, the four-state check on the RTL and the final netlist. Nothing is open: `signoff/pending` has no row of the command's. The
  SRAM production test passed on the RTL and on revision A's final netlist
  (26.1 ms on the tester at 50 MHz APB).
- **Hand-off models** (the views check of each level's timing models against
  its layout): passes on the compact derivative, and is **open** on revisions
  A and B, the grade and its ECO level, where the models read the ports timed
  against `apb_clk` up to 16.1 ps (A, B) and 20.2 ps (grade, ECO) better than
  the layout, beyond the check's 10 ps. These misses stand as rows
  `views/LEVEL/apb_clk` of `signoff/pending` with their figures; the
  integration notes give the top level the extra `apb_clk` uncertainty that
  covers them (known weaknesses). The ECO level's 18 duty-floor outputs,
  which read other drive outputs, get their arcs from flat timing and read
  within 3 ps of the layout.

- **RTL freeze** is at commit 87e7d2e. The released RTL is unchanged; the ECO
  level's RTL change is a patch in `eco/lgc_148_eco1/`.
- **Revision A** has its drive pins on the upper half of the east edge
  (`flow/lgc/pins_reva.txt`) and 2.55 ns pixel budgets. It rebuilds to the
  same layout as release 1.0.
- **Revision B** is the scripted I/O ECO in `eco/`: the 99 drive pins move to
  the east half of the north edge in bus order (`eco/pins_revb.txt`,
  [revb-pin-order](runs/revb-pin-order.rst)), and the pixel budgets tighten
  to 3.27 ns. It adds 84 cells, resizes 71 and moves 68 of 41,172 (0.54%,
  against 4%).
- **The 148.5 MHz grade** (`signoff/lgc_148.toml`, `flow/lgc_148/`) is a
  fresh layout of the same RTL at 6.734 ns on the released die with revision
  B's pins. Its floorplan puts the drive registers under the north-east pins,
  the table controller beside the west-middle pins with a buffer tree on
  `pix_valid`, and each SRAM read register under its pin
  ([place-148-1](runs/place-148-1.rst), [signoff-148](runs/signoff-148.rst)).
  Since release 1.2 it carries a field of 866 spare gates and 34 spare scan
  flops, dense over the drive bank, the APB slave and the table controller
  and thin over the lanes ([spares-148](runs/spares-148.rst)).
- **The grade's ECO level** `lgc_148_eco1` (`signoff/lgc_148_eco1.toml`,
  `eco/lgc_148_eco1.tcl`) adds the duty floor (a duty of 1 to 3 leaves as 4)
  and `ID[15:8]` = `0x02` in metal alone on the grade's routed layout. It uses
  63 spares (18 NOR3, 6 NAND3, 12 each of NOR2, AND2 and OR2, 3 buffers) and
  leaves 837; no cell is added, removed, resized or moved, 286 nets are
  rerouted on Metal1 to Metal3, and only the Via1, Metal2, Via2 and Metal3
  masks differ from the grade's ([eco1-layout](runs/eco1-layout.rst)).
- **The compact derivative** `lgc_compact` (`signoff/lgc_compact.toml`,
  `flow/lgc_compact/`) is revision A's netlist laid out anew in a die of
  1,813.44 x 1,209.60 um (2,193,537 um2, 9.5% less than the released die) at
  62.01% starting utilization, with revision B's pins and budgets, the grade's
  slew limit, placement plan and spare field. The gap column keeps its 200 um
  and the east corridor narrows to 212 um; the open areas may fill to 0.30,
  derived from revision A's cell area per region
  ([place-compact-1](runs/place-compact-1.rst),
  [signoff-compact](runs/signoff-compact.rst)).
- `make views` writes the hand-off views of all five levels, each read back
  (`make grade-views` and `make compact-views` those of the grade with its
  ECO level and of the derivative alone); the integration notes list them.
- CI (`.ci/run`, which runs `make test`) passed from a clean clone of
  dcc4b4f in 11 minutes 16 seconds, beside the release run, and of f6a19be,
  which records it, in 10 minutes 46 seconds, each with an empty `HOME`. The views check, the four-state check and the SRAM test need the
  routed layouts or take minutes, so they stay out of CI. The commits after
  dcc4b4f change documents and run records only.

## Targets and results

Revisions A and B, from runs release-1.0 to release-1.6 (the same layouts and figures):

| target | specification | revision A | revision B |
|---|---|---|---|
| pixel clock, setup at slow / typ / fast | 137.5 MHz (7.272 ns), 5% OCV, 220 ps | +0.376 / +1.108 / +1.335 ns | +0.358 / +1.108 / +1.335 ns |
| hold at slow / typ / fast | >= 0, 50 ps uncertainty | +0.387 / +0.208 / +0.109 ns | +0.387 / +0.208 / +0.109 ns |
| scan shift (25 MHz) setup / hold | >= 0 | +5.453 / +0.109 ns | +5.453 / +0.109 ns |
| pixel input and drive output budget | 2.55 ns outside (A), 3.27 ns (B) | met in every mode and corner | met in every mode and corner; `pix_valid` +0.358 ns at slow |
| APB budget | 9 ns each way | met | met |
| throughput | 275 Mpixel/s | 275.03 Mpixel/s (bench `+test=workload`) | same RTL |
| latency | at most 11 cycles | 11 cycles | 11 cycles |
| cells | about 32,000 | 34,094 after synthesis at `SEGMENTS` 8 ([synth-parts](runs/synth-parts.rst)) | 84 added, 71 resized, 68 moved |
| starting utilization | 56% | 56.00% (floorplan check); 58.6% after tree and repair | 58.7% |
| outline | 3:2, die at most 2,440,000 um2 | core 1,889.28 x 1,247.40 um, die 1,909.44 x 1,270.08 um (2,425,142 um2) | unchanged (frozen) |
| pixel-clock skew, every corner | <= 0.6 ns | 0.308 / 0.276 / 0.249 ns at slow / typ / fast (own script) | tree unchanged, 0.308 ns at slow |
| clock-pin slew at typical | <= 150 ps | 79 ps | 79 ps |
| static IR drop | <= 3% per rail | 0.062% VDD, 0.040% VSS at 44.4 mW | 0.062%, 0.040% at 44.6 mW |
| layers | signals Metal1 to Metal5, grid to TopMetal1 | as specified; nothing on TopMetal2 (own script) | as revision A |
| DRC, LVS | clean, no waiver | 0 markers, clean | 0 markers, clean |
| coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 29 of 30 and 17 of 20 | same RTL |

The grade, level `lgc_148`, with its spare field, and its ECO level
`lgc_148_eco1`, from runs release-1.2 to release-1.6 (the layouts of runs
spares-148 and eco1-layout). Slack is the worst over every endpoint of the mode.

| target | specification of the grade | `lgc_148` | `lgc_148_eco1` |
|---|---|---|---|
| pixel clock, setup at slow / typ / fast | 148.5 MHz (6.734 ns), 5% OCV, 220 ps | +0.651 / +1.121 / +1.347 ns | +0.651 / +1.120 / +1.346 ns |
| hold at slow / typ / fast | >= 0 | +0.346 / +0.214 / +0.121 ns | +0.346 / +0.214 / +0.121 ns |
| scan shift setup / hold | >= 0 | +4.312 / +0.121 ns | +4.312 / +0.121 ns |
| pixel and drive budgets, APB | 3.27 ns outside, 9 ns | met; `pix_valid` +1.603 ns, drive outputs +2.229 ns at slow | met; drive outputs +0.815 ns through the floor |
| every net's edge | <= 1.0 ns; SRAM pins 0.595 / 0.476 / 0.38 ns | met (sign-off's electrical check) | met |
| throughput, latency | >= 297 Mpixel/s, <= 11 cycles | 297.00 Mpixel/s, 11 cycles (bench at 6.734 ns) | the same, with the floor |
| function | the interface specification | released RTL | duty floor and `ID[15:8]` = `0x02` (patched RTL, model and floor bench) |
| cells | ceiling 64,000 | 34,298 after synthesis; 900 spares and 2,010 spare ties in the layout | 34,446 for the patched RTL; 0 cells added, removed, resized or moved |
| masks | | | Via1, Metal2, Via2 and Metal3 changed; Via3 and above held (frozen, GDS comparison) |
| die, starting utilization | released die, at most 2,425,200 um2; at most 57% | 1,909.44 x 1,270.08 um (2,425,142 um2); 56.10% | unchanged |
| pins | revision B's | every pin at revision B's position (floorplan check) | unchanged (frozen) |
| pixel-clock skew, every corner | <= 0.6 ns | 0.408 / 0.276 / 0.207 ns at slow / typ / fast, spare flops among the sinks (own script) | tree unchanged (frozen), same figures |
| SRAM clock against its read registers | no later than their mean at slow | every SRAM clock pin at least 0.123 ns before its read registers' mean (own script) | the same |
| static IR drop | <= 3% per rail | 0.109% at 46.0 mW | 0.109% at 46.0 mW |
| DRC, LVS | clean, no waiver | 0 markers, clean | 0 markers, clean |

The compact derivative, level `lgc_compact`, from runs signoff-compact and
release-1.3 to release-1.6 (the adopted layout of run place-compact-1, the same final DEF). Slack is the worst over every
endpoint of the mode.

| target | specification of the derivative | `lgc_compact` |
|---|---|---|
| pixel clock, setup at slow / typ / fast | 137.5 MHz (7.272 ns), 5% OCV, 220 ps | +0.772 / +1.160 / +1.367 ns; the worst is APB `penable` to `prdata`, then SRAM reads at +1.186 ns |
| hold at slow / typ / fast | >= 0 | +0.353 / +0.221 / +0.115 ns; SRAM address and control +0.153 ns, write data and mask +0.118 ns at fast |
| scan shift setup / hold | >= 0 | +4.870 / +0.115 ns |
| pixel and drive budgets, APB | 3.27 ns outside, 9 ns | met; `pix_valid` +1.909 ns, drive outputs +2.839 ns at slow |
| every net's edge | <= 1.0 ns; SRAM pins their own limits | met (sign-off's electrical check) |
| throughput, latency | >= 275 Mpixel/s, <= 11 cycles | 275.03 Mpixel/s, 11 cycles |
| cells | ceiling 64,000 | 34,094 after synthesis (revision A's netlist); 900 spares and 2,010 spare ties in the layout |
| die | at most 2,200,000 um2, 3:2 | 1,813.44 x 1,209.60 um (2,193,537 um2), ratio 1.4992 (floorplan check) |
| starting utilization | 62% | 62.01%; 63.20% with the spares and their ties, 64.95% with every tie cell; 66.33% placed (floorplan check, run place-compact-1) |
| first global route | | 36 tracks of overflow at its end, 16,831 at the first routes (run place-compact-1); detailed routing clean |
| pixel-clock skew, every corner | <= 0.6 ns | 0.482 / 0.383 / 0.309 ns at slow / typ / fast, spare flops among the sinks (own script) |
| static IR drop | <= 3% per rail | 0.036% at 44.7 mW |
| DRC, LVS | clean, no waiver | 0 markers, clean |

## Known weaknesses

- The block has 34,094 cells after synthesis at the smallest allowed
  `SEGMENTS` (8), about 6% over the estimate of about 32,000. The
  cross-correction multipliers and the interpolation multiply-adds take 6,870
  cells more than estimated, and fewer segments, a smaller control and the
  buffers left to the layout win back about 5,500 of them
  ([synth-parts](runs/synth-parts.rst)). The grade has 34,298.
- Four mutants survive the bench (run release-1.0), all in the APB slave.
  Two (the decode flops loaded or cleared while an access waits) show only
  with an APB master that breaks APB4, which the interface excludes. Two
  change nothing at the ports by argument, not by proof: `finish_data`
  loaded in every cycle but the acknowledged one still holds the read word,
  which is stable from before the acknowledge, and `acknowledged` forced in
  `link_ready`. The request sent one `apb_clk` cycle later is now caught by
  the bench's wait-state bound.
- The bench's wait-state bound met only 16 table reads in a free slot, all
  in one run; the other table reads run beside pixel traffic and are held to
  the bound with the allowance for busy SRAM edges.
- The table load time in the plan (285 us, against 793 us of vertical
  blanking) assumes that the blanking is all that 275 Mpixel/s leaves over
  the active area at 120 Hz; the specification gives no blanking interval.
  The grade's standard timing gives 333 us.
- Sign-off's comparison of the final netlist with the RTL proves all but 166
  of 13,351 compare points; those (carry-save product registers of the
  cross-correction) rest on random runs of 20,000 cycles; in the grade 169
  do, and in its ECO level 168.
- The kit ships one extraction rule set, so the views' slow and fast SPEF
  are the typical extraction with every capacitance scaled by 1.12 and 0.88
  and the resistance unchanged, as sign-off scales its own. A top level that reads them
  times the block's wires at the slow and fast corners by that one factor,
  not by a corner's own extraction, so wire-dominated paths, such as the
  long `apb_clk` input net and the drive outputs' nets, are only as good as
  the scaling.
- The timing models of revisions A and B, the grade and its ECO level read
  the ports timed against `apb_clk` up to 16.1 ps (A and B) and 20.2 ps
  (grade, ECO level) better than the layout, beyond the views check's 10 ps:
  `apb_clk` runs from its pin to its first tree buffer as one long net (109 fF
  in A and B, 131 fF in the grade) that a Liberty pin holds as one lumped
  capacitance. The layouts are frozen, so these misses stay, listed as rows
  of `signoff/pending`. The derivative's net is 77 fF and its models pass
  (7.1 ps at most). The integration notes ask the top level for 22 ps
  (A and B), 26 ps (grade, ECO level) or 13 ps (derivative) of extra
  uncertainty on `apb_clk` at the block's ports: the worst figure plus 5 ps.
- The ECO level's duty-floor outputs read other drive outputs' nets inside
  the block, and Liberty cannot make one output's arc depend on another's
  load. Their model arcs, taken from flat timing, hold while the outputs they
  read carry the constrained 20 fF; each fF more there makes a floor output
  later (about 6 ps at slow for `drv_data[0]`).
- The reset bounds ignore clock latency, which a Liberty check cannot, so the
  top level must give them on the block's reset pins as the integration notes
  show; without them the models check the resets against the clock period.
- The SRAM test leaves data retention, reads that disturb a cell (in part),
  accesses in consecutive `pix_clk` cycles and the macros' BIST multiplexers
  untested, and bank A's columns 63:60 and bank B's 63:48 are never written.
- IR drop assumes a top-level TopMetal2 grid at a 100 um pitch per rail that
  feeds every strap crossing; the top level's own drop is not included.
- The first global route still reports 2 tracks of overflow in revision A
  and 5 tracks in the grade with its spares, on edges with free tracks; detailed routing
  ends with no violation.
- The grade's tree step puts each SRAM clock pin 0.1 ns ahead of its read
  registers on placement estimates; after repair and routing the least lead
  is 0.123 ns with the spare field (0.076 ns at release 1.1). The step has no
  margin of its own, and a first layout with the spare flops bunched in the
  south lost the lead on three pins (run spares-148).
- The grade ties each of its 5,146 tied inputs to a tie cell of its own,
  because the layout tool reports no edge on a shared tie net; that costs
  about 37,000 um2 of cells. The multipliers are left to the placer: clusters
  and fixed tiles for them lost timing or failed to legalize.

- The grade's spare field costs 25,256 um2 of cells (4.1% of the released
  grade's cell area), 14,588 of it in 2,010 tie cells, one for each spare
  input. Its mix and places were judged by one change, the duty floor, which
  took 63 of the 900 spares; nothing yet shows how well the thin field over
  the lanes serves a fix inside the datapath.
- The duty floor takes the drive outputs from +2.229 to +0.815 ns of setup
  at slow (path classes of the recording run of eco1-layout). A later change
  on the same outputs has that much left.
- The version change exchanges two inputs of the read-data logic and two port
  buffers' outputs instead of adding gates, because every spare mapping in
  series missed the APB read path's +0.30 ns. It rests on the grade's netlist
  having one cone for each of bits 8 and 9, which the script checks and stops
  on; another netlist may need gates there.
- The ECO's routing session reports 172,140 violations between its own
  blockages of Via3 and Via4 and the held wires. Those blockages exist only
  in that session; the spliced layout has none (router check, DRC).
- The ECO level's floor bench counts for coverage and mutants only outside a
  release. The locked bench alone meets the release bars on the patched RTL
  (100% lines and branches, 29 of 30 and 17 of 20 mutants), but it reaches
  few duties of 1 to 3.
- The compact derivative's first global route ends with 36 tracks of
  overflow, most at the east ends of the coefficient B banks where routes
  turn into the gap column; detailed routing ends with no violation. Its
  pixel-clock skew at slow is 0.482 ns, against 0.408 ns in the grade,
  because lane 1's coefficient registers sit at the end of the tree and the
  SRAM clock pins stand 0.14 to 0.43 ns ahead of their read registers.
- The APB slave of the derivative lies in lane 1's R/G channel, the densest
  region (62.9%), since a box for it in the corridor's south part raised the
  overflow to 214 tracks and lost APB margin (run place-compact-1).

## Using the repository

| command | does |
|---|---|
| `make`, `make views` | the whole flow to GDS for revision A, the grade and the compact derivative, revision B's ECO and the grade's, and the hand-off views of all five (GDS, LEF, functional Liberty at three corners and shift Liberty at two, netlist, SPEF, plain SDC for both modes) in `build/lgc/views/`, `build/lgc_revb/views/`, `build/lgc_148/views/`, `build/lgc_148_eco1/views/` and `build/lgc_compact/views/`, each read back |
| `make signoff` | rebuilds the five levels from RTL to GDS with their views, runs the sign-off command on them side by side (at most four at a time, `SIGNOFF_JOBS`) with the peak memory in use, the own checks on each, the four-state check's bad inputs (`make four-state-bad`), the views check and the SRAM test, and lists the worst paths (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make test` | the test command, which CI runs, for revision A and for the grade: bench on the RTL through the sign-off command, synthesis, placement, floorplan and stage checks, equivalence of the placed netlist with the RTL, early sign-off on the placed layout; for the ECO level its benches, coverage and mutants on the patched RTL and an early sign-off on its synthesized netlist; and for the compact derivative placement, floorplan and stage checks and an early sign-off |
| `make eco1`, `make eco1-compare-gds` | the grade's metal-only ECO into `build/lgc_148_eco1/`, and the mask-by-mask comparison of its GDS with the grade's |
| `make eco1-function`, `make eco1-bench` | the ECO level's benches, coverage and mutants through the sign-off command, or its floor bench alone in the simulator |
| `make synth`, `make place` | synthesis, and the layout through detailed placement, into `build/lgc/` |
| `make grade-TARGET` | any target for the 148.5 MHz grade, into `build/lgc_148/` (for example `make grade-place`, `make grade-gds`, `make grade-signoff-classes`) |
| `make compact-TARGET` | any target for the compact derivative, into `build/lgc_compact/` (for example `make compact-gds`, `make compact-trial-route`, which routes the clock-tree stage globally and draws the congestion map) |
| `make check-views`, `make grade-check-views`, `make compact-check-views` | each level's timing models against a flat timing of its layout, judged against the rows `views/LEVEL/CLOCK` of `signoff/pending`; `make grade-views-reader-trial` shows why the ECO level's floor outputs get their arcs from flat timing |
| `make bench`, `make bench-verilator` | the bench runs in the simulator or in Verilator |

Required tools: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for
pictures and the GDS, Verilator, and the IHP SG13G2 kit under `$PDK_ROOT`.
`build/` is a link to a cache folder that is never committed.

## Checks of our own

The sign-off command judges the design; the project adds only what it does not
measure, each run by `make signoff` after the command and each seen to fail on
a bad input:

- scan shift through all eight chains on the final netlist (`make scan-shift`);
- a four-state simulation of the RTL and the final netlist in which no control
  output is unknown after the resets (`make four-state`). It drives both
  interfaces from the first cycle the interface allows: an `ID` read held in
  its access phase through the APB reset, then 13 transfers back to back (a
  `BP` read that waits for the link, `STATUS`, breakpoint, `TEMP_BIN` and
  table writes and reads, an unmapped read and a write with a strobe low),
  and pixel pairs with line and frame starts from the first `pix_clk` edge.
  `drv_valid`, `drv_line_start`, `drv_frame_start`, `apb_pready`,
  `apb_pslverr` and `apb_prdata` are sampled twice in each of 300 cycles of
  their clocks, the APB ones in every access-phase cycle among them; each
  must be known, be seen at both values, and every transfer must complete.
  `drv_data` is not judged, since it carries table contents that are unknown
  until written. Seen to fail on the APB slave's `busy` and `finish` without
  reset (on `apb_pready`, `apb_pslverr` and `apb_prdata`) and on the valid
  pipe without reset (on `drv_valid`), each in the RTL and in revision A's
  final netlist (`make four-state-bad`, run by `make signoff`);
- pixel-clock skew and insertion delay over every register and SRAM clock pin
  at the slow, typical and fast corners, limit 0.6 ns, and for the grade and
  the derivative each SRAM's clock pin against its read registers' mean
  arrival at slow (`make clock-skew`);
- no shape on TopMetal2 in the GDS (`make topmetal2`);
- the IR-drop feed points equal their generated file and lie on straps of
  their nets in the routed layout (`make check-power-sources`; the file
  comparison alone runs in CI);
- the floorplan and scan targets on the placed design: utilization,
  keep-outs, pin sides, macro orientation, region density, chains and layers,
  for the grade its fixed die and every pin at revision B's position, and
  for the compact derivative its fixed die, 62.0% utilization, gap column
  and corridor widths and every pin at its own position (`make
  check-floorplan`), and the placed stage's constraints, macros and supplies
  (`make check-stage`), both in CI for revision A, the grade and the
  derivative;
- the spare cells by type against the plan's counts, in the placed layout
  (floorplan check, in CI) and in the final layout of the grade, its ECO
  level and the compact derivative (`make grade-check-spares`, `make
  compact-check-spares`);
- the mask-by-mask comparison of the ECO level's GDS with the grade's, which
  fails on any changed mask outside Metal1 to Metal3 and Via1 and Via2 (`make
  eco1-compare-gds`, seen to fail on a GDS with one Activ shape moved, `make
  eco1-compare-gds-bad`);
- each level's timing models against a flat timing of its layout, in a
  wrapper with an `sg13g2_buf_4` on every input and 20 fF on every output,
  port by port in the functional mode at three corners and in shift at two:
  no port or APB read arc more than 10 ps better with the model, none timed
  in one run only, every input pin's capacitance within 5% (`make
  check-views`, `grade-check-views`, `compact-check-views`; seen to fail on a
  model with one arc 20 ps faster, `make compact-check-views-bad`), a miss
  within a row `views/LEVEL/CLOCK` of `signoff/pending` reported as open
  (seen to fail with the grade's row 5 ps lower, `make
  grade-check-views-rows-bad`), and each plain SDC read back with no warning
  (in `make views`);
- the production test of the ten SRAMs over APB, a march of 40 operations
  per word with every read word of both lanes compared, on the RTL and on
  revision A's final netlist (`make sram-test`, `make sram-test-netlist`;
  seen to fail on a stuck-at and a bridging fault in one SRAM cell, `make
  sram-test-fault`).

`make sram-pin-slew`, `make signoff-classes` and `make signoff-classes-hold`
read the sign-off run's netlist and parasitics and list the worst SRAM pin
edges and the worst setup and hold path of each budget class for the run
records; they judge nothing.

The block is one flat level, so there is no flat timing across a hierarchy to
run. The constraints set no clock-path transition limit, so no clock-path slew
script is needed beyond the command's own clock-slew check.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, clocking,
  floorplan and power grid
- [doc/interface.rst](doc/interface.rst): ports, registers, timing of
  transfers and resets
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  tests that cover them
- [doc/verification.rst](doc/verification.rst): bench runs and the own checks
- [doc/integration.rst](doc/integration.rst): views, pins, budgets and power for the top level
- [runs/index.rst](runs/index.rst): the run table and records
