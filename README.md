# lgc: low-gray chromaticity compensator

`lgc` is the low-gray compensator of a micro-LED display controller, for a
1920 x 1080, 120 Hz panel. Each `pix_clk` cycle it takes a pair of 12-bit
linear RGB pixels and returns, eleven cycles later, a 12-bit PWM duty and a
4-bit current step per subpixel, chosen from measured curves through a 3x3
cross-correction, a breakpoint search and an interpolation. Tables and
breakpoints are loaded over APB4. The block is one flat level in IHP SG13G2
with ten SRAMs, at 137.5 MHz.

![revision A layout: SRAMs grey, lane 0 blue, lane 1 green, control purple, clock tree red](doc/layout.png)

## Targets and results

Revision A is not signed off yet. The last whole sign-off run
([signoff-a1](runs/signoff-a1.rst), commit 143b99b) ended SIGNOFF FAIL with 18
checks passed, DRC and LVS clean; the misses are listed in
[signoff/pending](signoff/pending). Revision B (the I/O ECO) is in progress.

| target | specification | measured | run |
|---|---|---|---|
| pixel clock | 137.5 MHz (7.272 ns) | setup -0.444 ns at slow, +1.036 typical, +1.300 fast | signoff-a1 |
| hold | >= 0 at slow and fast | +0.371 slow, +0.078 fast | signoff-a1 |
| throughput | 275 Mpixel/s | 275.03 Mpixel/s | bench `+test=workload` |
| latency | at most 11 cycles | 11 cycles | bench `+test=workload` |
| cells | about 32,000 | 33,817 after synthesis, `SEGMENTS` 8 | [synth-segments](runs/synth-segments.rst), signoff-a1 |
| starting utilization | 56% | 56.00% | floorplan check |
| pixel-clock skew | <= 0.6 ns | 0.331 ns slow (own script) | signoff-a1 |
| clock-pin slew, typical | <= 150 ps | 195 ps at 5 of 3,500 pins | signoff-a1 |
| static IR drop | <= 3% per rail | not measured (netlist reader stopped) | signoff-a1 |
| DRC, LVS | clean | 0, clean | signoff-a1 |
| TopMetal2 | nothing drawn | 0 shapes (own script) | signoff-a1 |

## Using the repository

| command | does |
|---|---|
| `make test` | the test command, which CI runs: bench on the RTL through the sign-off command, synthesis, placement, floorplan and stage checks, equivalence of the placed netlist with the RTL, early sign-off on the placed layout |
| `make synth`, `make place` | synthesis, and the layout through detailed placement, into `build/lgc/` |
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
  output is unknown after the resets (`make four-state`);
- pixel-clock skew and insertion delay over every register and SRAM clock pin
  at the slow, typical and fast corners, limit 0.6 ns (`make clock-skew`);
- no shape on TopMetal2 in the GDS (`make topmetal2`);
- the floorplan and scan targets on the placed design: utilization,
  keep-outs, pin sides, macro orientation, region density, chains and layers
  (`make check-floorplan`), and the placed stage's constraints, macros and
  supplies (`make check-stage`), both in CI.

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
- [runs/index.rst](runs/index.rst): the run table and records
