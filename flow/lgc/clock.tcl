set block [ord::get_db_block]
set dbu [$block getDefUnits]

# GAP COLUMN
# The column between the coefficient banks and the interpolation SRAMs is found from
# the macros, and the trunk runs up its middle.
set coef_right 0
set interp_left [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(COEF_SRAM)} {
    set coef_right [expr {max($coef_right, [[$inst getBBox] xMax])}]
  } elseif {$master eq $::env(INTERP_SRAM)} {
    set interp_left [expr {min($interp_left, [[$inst getBBox] xMin])}]
  }
}
set trunk_x [expr {($coef_right + $interp_left) / 2}]

# PIXEL CLOCK TRUNK
# Buffers climb the gap column from the pix_clk pin to the middle of the core, where the
# tree spreads to both lanes. Every sink of pix_clk moves to the trunk's last net. The
# trunk buffers are dont_touch, so the tree builder keeps them and builds below the top one.
set clock_port [$block findBTerm pix_clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set trunk_bottom [expr {max([$pin_box yMax], [$core yMin])}]
set trunk_top [expr {([$core yMin] + [$core yMax]) / 2}]
set pitch [expr {round($::env(TRUNK_PITCH) * $dbu)}]
set stages [expr {int(ceil(double($trunk_top - $trunk_bottom) / $pitch))}]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]

set sinks [$port_net getITerms]
set input_net $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
  # Buffers and nets get different names, because a netlist reader refuses a cell that is
  # named like a signal.
  set buffer [odb::dbInst_create $block $trunk_master pix_clk_trunk_$stage]
  set output_net [odb::dbNet_create $block pix_clk_trunk_net_$stage]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  if {$stage == 0} {
    set y $trunk_bottom
  } else {
    set y [expr {$trunk_bottom + round(double($stage) / ($stages - 1) * ($trunk_top - $trunk_bottom))}]
  }
  $buffer setLocation [expr {$trunk_x - [$trunk_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  lappend trunk_buffers [$buffer getName]
  set input_net $output_net
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $input_net
}
set pixel_tap [$input_net getName]
utl::report "Pixel clock trunk: $stages buffers at x [expr {double($trunk_x) / $dbu}] um, tap net $pixel_tap"
