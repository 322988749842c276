source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# GLOBAL ROUTE
# Metal2 carries the pin access under the dense channels, so it is given the largest
# reserve; upper layers keep most of their tracks for the long channel crossings.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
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
# so the last repair works on them and routes its changes again.
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antenna.rpt
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt

# The database is written before extraction, which drops the router's patches.
write_stage 5_route

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage_timing 5_route
