place-a2: placement at 8 segments
=================================

The same flow on the netlist at 8 segments (33,948 cells after synthesis,
3,500 registers swapped for scan flops). Core and outline follow from the
measured area at 56.00% starting utilization; after electrical and setup
repair the cells cover 58% of the core.

Timing at the slow corner with the functional constraints (test pins held by
case analysis), ideal clocks and estimated parasitics::

    worst slack max 0.30
    tns max 0.00
    lane_0.interp_pins[1].word[4]$_DFF_P_/D    6.52    6.22    0.30 (MET)
    lane_0.coef_b_word[38]$_DFF_P_/D           6.50    6.19    0.31 (MET)

The worst paths are the SRAM reads into their pin registers. The recovery
paths from the pixel reset synchronizer, buffered to about 600 loads, have
3.4 ns of slack. The floorplan check passes on every figure, including eight
chains (seven of 471 or 472 flops on ``pix_clk``, one of 197 on ``apb_clk``)
and the region densities.

The placed netlist was proved equal to the RTL with the scan enable held at 0,
and the early sign-off run on the placed layout passed lock, sdc, constrained
and exceptions in both modes. Hold, the clock tree and routing were not run.
