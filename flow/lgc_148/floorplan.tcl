# The 148.5 MHz grade: the released die, the SRAM columns of the release, revision A's pins
# with revision B's drive pins, and the power grid.
source $::env(FLOW_DIR)/outline.tcl

write_stage 1_floorplan
