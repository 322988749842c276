# LIBRARIES
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN
# A stage either starts from the synthesized netlist or from the database of the
# stage before it, named by LOAD_STAGE.
if {[info exists ::env(LOAD_STAGE)] && $::env(LOAD_STAGE) ne ""} {
  read_db $::env(RESULTS_DIR)/$::env(LOAD_STAGE).odb
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Stage outputs
proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  write_verilog $::env(RESULTS_DIR)/$name.v
}
