source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# FILL
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b) next to some cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# TIMING ON EXTRACTED WIRES
read_extracted_parasitics 6_final
report_stage_timing 6_final
