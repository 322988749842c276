# SIGN-OFF DESIGN
# The sign-off run's netlist and one corner's extracted parasitics, with only that corner's
# libraries loaded.
foreach lef $::env(SIGNOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(SIGNOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SIGNOFF_NETLIST)
link_design $::env(DESIGN_NAME)
set ::clock_tree_built 1
read_sdc $::env(SIGNOFF_SDC)
read_spef $::env(SIGNOFF_SPEF)
