source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# GLOBAL ROUTE
source $::env(FLOW_DIR)/grt_setup.tcl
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
