read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def

# CHECKS
if {[info exists ::env(ECO1_FINAL_HOOK)] && $::env(ECO1_FINAL_HOOK) ne ""} {
  source $::env(ECO1_FINAL_HOOK)
}

write_db $::env(RESULTS_DIR)/final.odb
write_verilog $::env(RESULTS_DIR)/final.v
