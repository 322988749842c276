# SIGN-OFF PATH CLASSES
# The worst path of each budget class on the sign-off run's netlist and slow-corner
# parasitics, with only the slow corner's libraries loaded.
source $::env(FLOW_DIR)/read_signoff.tcl
source $::env(FLOW_DIR)/report.tcl
report_path_classes signoff_slow
