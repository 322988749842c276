# GLOBAL ROUTE SETTINGS
# The routing stage and the trial global route both read this file.
# Metal2 carries the pin access under the dense channels, so it is given the largest
# reserve there; upper layers keep most of their tracks for the long channel crossings.
# Every vertical route between the lanes and the center band runs through the gap column
# or beside the west ends of the coefficient banks, where few or no cells stand, so those
# keep a small Metal2 reserve. A region adjustment only cuts further, so the layer gets the
# small reserve and the macro columns with their channels and the corridor get the rest.
set block [ord::get_db_block]
set coef_left [[$block getCoreArea] xMax]
set coef_right 0
set interp_left [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $::env(COEF_SRAM)} {
    set coef_left [expr {min($coef_left, [$box xMin])}]
    set coef_right [expr {max($coef_right, [$box xMax])}]
  } elseif {$master eq $::env(INTERP_SRAM)} {
    set interp_left [expr {min($interp_left, [$box xMin])}]
  }
}
set dbu [$block getDefUnits]
set die [$block getDieArea]
set field_cut [expr {1.0 - (1.0 - $::env(GRT_ADJUST_METAL2)) / (1.0 - $::env(GRT_ADJUST_METAL2_OPEN))}]
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2_OPEN)
foreach {left right} [list $coef_left $coef_right $interp_left [$die xMax]] {
  set_global_routing_region_adjustment \
    [list [expr {double($left) / $dbu}] [expr {double([$die yMin]) / $dbu}] [expr {double($right) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -layer Metal2 -adjustment $field_cut
}
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
