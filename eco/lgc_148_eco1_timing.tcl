source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PORT PATHS
# Setup and hold of the drive outputs and the APB read data, each scene on its own line.
proc worst_slack_to {scene delay ports} {
  set path [lindex [find_timing_paths -scene $scene -path_delay $delay -to $ports] 0]
  return [get_property $path slack]
}

set stage $::env(LOAD_STAGE)
read_extracted_parasitics $stage
report_stage_timing $stage

set drive_outputs [get_ports {drv_data[*] drv_valid drv_line_start drv_frame_start}]
set floor_outputs {}
foreach lane {0 1} {
  foreach color {0 1 2} {
    foreach bit {0 1 2} {
      lappend floor_outputs "drv_data\[[expr {48 * $lane + 16 * $color + $bit}]\]"
    }
  }
}
set floor_outputs [get_ports $floor_outputs]
set read_data [get_ports {apb_prdata[8] apb_prdata[9]}]
set file $::env(REPORTS_DIR)/${stage}_ports.rpt
set channel [open $file w]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  foreach {name ports} [list "drive outputs" $drive_outputs "duty bits 0 to 2" $floor_outputs "prdata 8 and 9" $read_data] {
    puts $channel [format "%-6s %-18s setup %7.3f  hold %7.3f" $scene $name \
      [worst_slack_to $scene max $ports] [worst_slack_to $scene min $ports]]
  }
}
close $channel
report_checks -path_delay max -to $drive_outputs -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $file
report_checks -path_delay min -to $drive_outputs -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $file
report_checks -path_delay max -to $read_data -fields {fanout cap slew} -digits 3 >> $file
