# Revision A: the outline from the cell area, the SRAM columns, the pins of
# pins_reva.txt and the power grid.
source $::env(FLOW_DIR)/outline.tcl

write_stage 1_floorplan
