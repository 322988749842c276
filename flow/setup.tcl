# LIBRARIES
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# From the clock tree on, each corner gets its own cells and SRAMs.
set multiple_corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""}]
if {$multiple_corners} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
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
# From the clock tree on, estimates foretell the extracted wires, which are far lighter
# than the kit's layer values suggest. Hold repaired on the plain estimates failed once
# extracted.
if {$multiple_corners} {
  set_extraction_rules_file $::env(RCX_RULES)
}
set_dont_use $::env(DONT_USE_CELLS)

# Stage outputs
proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  write_verilog $::env(RESULTS_DIR)/$name.v
}
