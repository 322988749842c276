# TRIAL GLOBAL ROUTE
# Routes a placed or clock-tree stage (LOAD_STAGE) globally with the routing stage's settings
# and writes nothing back: the congestion report, the routing guides for the congestion map,
# and the worst path of each class on the global routes, all named trial_LOAD_STAGE.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set stage trial_$::env(LOAD_STAGE)
if {$::env(LOAD_STAGE) ne "3_place"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}
source $::env(FLOW_DIR)/grt_setup.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt \
  -guide_file $::env(REPORTS_DIR)/${stage}.guide -allow_congestion -verbose
report_path_classes ${stage}_global
