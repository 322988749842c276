source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# GLOBAL ROUTE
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
global_route -congestion_report_file $::env(REPORTS_DIR)/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing 5_route_global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
report_path_classes 5_route_global

# ANTENNAS ON GLOBAL ROUTES
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold into the SRAMs binds at the slow corner and is only certain on extracted wires,
# so the last repairs work on them and route their changes again. One extraction serves
# both corners of the session: the first round takes the slow corner's rules, for setup
# and the limits, and the second the fast corner's, for hold.
set design_margins [list -slew_margin $::env(ROUTED_LIMIT_MARGIN) -cap_margin $::env(ROUTED_LIMIT_MARGIN)]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -design_args $design_margins \
  -extract_args [list -ext_model_file $corner_rules(slow)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -design_args $design_margins \
  -extract_args [list -ext_model_file $corner_rules(fast)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antenna.rpt
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt

# The database is written before extraction, which drops the router's patches.
write_stage 5_route

# TIMING ON EXTRACTED WIRES
read_extracted_parasitics 5_route
report_stage_timing 5_route
report_path_classes 5_route
