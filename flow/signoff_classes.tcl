# SIGN-OFF PATH CLASSES
# The worst path of each budget class on the sign-off run's netlist and one corner's
# parasitics, with only that corner's libraries loaded: setup at slow, or hold at fast with
# SIGNOFF_PATH_DELAY set to min.
source $::env(FLOW_DIR)/read_signoff.tcl
source $::env(FLOW_DIR)/report.tcl

set path_delay [expr {[info exists ::env(SIGNOFF_PATH_DELAY)] ? $::env(SIGNOFF_PATH_DELAY) : "max"}]
if {$path_delay eq "min"} {
  proc report_path_class {channel name args} {
    puts $channel "### $name"
    with_output_to_variable text [list report_checks -path_delay min {*}$args -format full -fields {slew cap fanout} -digits 3]
    puts $channel $text
  }
}
set stage [expr {$path_delay eq "min" ? "signoff_fast_hold" : "signoff_slow"}]
report_path_classes $stage

# The stage into the drive registers is no budget class of the flow's, so only the sign-off
# report adds it, and the flow's own reports stay as they are.
set channel [open $::env(REPORTS_DIR)/${stage}_classes.rpt a]
foreach lane {0 1} {
  report_path_class $channel "lane $lane add, round and clamp R9 to R10" -from [all_registers] \
    -to [get_cells lane_$lane.duty*.interpolation.drive*]
}
close $channel

# SRAM INPUTS
# Hold binds at the SRAMs' address, control and write-data pins, so the sign-off report also
# gives the worst path into each group of pins over the ten SRAMs.
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set channel [open $::env(REPORTS_DIR)/${stage}_classes.rpt a]
report_path_class $channel "SRAM address and control" \
  -to [get_pins -of_objects $srams -filter "name =~ A_ADDR* || name == A_MEN || name == A_WEN || name == A_REN"]
report_path_class $channel "SRAM write data and mask" \
  -to [get_pins -of_objects $srams -filter "name =~ A_DIN* || name =~ A_BM*"]
close $channel
