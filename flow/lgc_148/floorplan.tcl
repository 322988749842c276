# The 148.5 MHz grade: the released die, the SRAM columns of the release, revision A's pins
# with revision B's drive pins, and the power grid; then the grade's placement plan.
source $::env(FLOW_DIR)/outline.tcl
source $::env(FLOW_DIR)/placement_plan.tcl

close $report
write_stage 1_floorplan
