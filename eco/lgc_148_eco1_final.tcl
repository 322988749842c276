read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def

# CHECKS
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/final_antenna.rpt]
if {$antenna_nets > 0} {
  utl::error ECO 33 "$antenna_nets nets break the antenna rules (final_antenna.rpt)"
}
if {[info exists ::env(ECO1_FINAL_HOOK)] && $::env(ECO1_FINAL_HOOK) ne ""} {
  source $::env(ECO1_FINAL_HOOK)
}

write_db $::env(RESULTS_DIR)/final.odb
write_verilog $::env(RESULTS_DIR)/final.v
