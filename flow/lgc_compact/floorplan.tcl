# The compact derivative: the released SRAM columns in the cost-down slot, revision B's pins
# spread over the new edges, the power grid, and the grade's placement plan.
source $::env(FLOW_DIR)/lgc_148/floorplan.tcl
