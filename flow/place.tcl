source $::env(FLOW_DIR)/setup.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Long stages such as rounding and saturation after the sums are buffered and
# resized here, ahead of the clock tree, to reach it with margin.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set timing_report $::env(REPORTS_DIR)/place_timing.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
report_checks -path_delay max -group_path_count $::env(REPORT_PATH_COUNT) -endpoint_path_count 1 \
  -format end >> $timing_report
report_checks -path_delay max -group_path_count $::env(REPORT_PATH_COUNT) -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

write_stage 3_place
