# The compact derivative: the released SRAM columns in the cost-down slot, revision B's pins
# spread over the new edges, the power grid, and the grade's placement plan with the APB slave
# in the corridor's south part.
source $::env(FLOW_DIR)/outline.tcl
source $::env(FLOW_DIR)/placement_plan.tcl

close $report
write_stage 1_floorplan
