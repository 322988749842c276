# SIGN-OFF PATH CLASSES
# The worst path of each budget class on the sign-off run's netlist and slow-corner
# parasitics, with only the slow corner's libraries loaded.
foreach lef $::env(SLEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(DESIGN_NAME)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
read_spef $::env(SLEW_SPEF)
source $::env(FLOW_DIR)/report.tcl
report_path_classes signoff_slow
