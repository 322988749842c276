# The compact derivative, level lgc_compact: revision A's netlist at 137.5 MHz laid out anew in
# the cost-down slot, with revision B's pins and budgets, the grade's slew limit, placement
# plan, repair margins and spare field.
include $(CURDIR)/flow/lgc/config.mk

# NETLIST AND CONSTRAINTS
# Revision A's synthesis of the released RTL at 7.272 ns; make builds it as revision A's.
export NETLIST    := $(CURDIR)/build/lgc/synth/lgc.v
export SDC_FILE   := $(CURDIR)/constraints/lgc_compact_flow.sdc
export FUNC_SDC   := constraints/lgc_compact_func.sdc constraints/lgc_func.sdc constraints/lgc_148_slew.sdc

# FLOORPLAN
# The slot is fixed: 3:2 at 62.0% starting utilization with revision A's margins and gap column,
# which leaves a 212.32 um east corridor. Pins are revision A's with the drive pins of revision
# B's file; the outline script spreads each span over the new edges.
export DIE_SIZE   := 1813.44 1209.60
export PIN_ORDER  := $(CURDIR)/flow/lgc/pins_reva.txt $(CURDIR)/eco/pins_revb.txt
# The floorplan check holds the starting utilization to this figure within 0.5 points, the gap
# column (GAP_COLUMN_WIDTH, revision A's 200 um) and the corridor to these widths at least.
export DIE_UTILIZATION := 62.0
export EAST_CORRIDOR_WIDTH := 212

# DENSITY LIMITS
# Revision A's placement holds 230,000 um2 of cells in the coefficient channels, 106,000 in the
# interpolation channels and 223,000 in the open areas, which comes to 62% in the compact
# channels and 29% in its open areas. The open areas may therefore fill to 0.30 under the
# placer's 0.65; at 0.25 the placer finds too little room and raises its density over the
# whole core to 0.69. The drive bank takes 80 um of the corridor's 212 um width.
export OPEN_AREA_DENSITY := 0.30

# PLACEMENT PLAN, SPARES AND REPAIR
# The grade's, with a deeper drive bank for the narrower corridor.
include $(CURDIR)/flow/placement_plan.mk
export DRIVE_BANK_DEPTH := 80

# CHECKS AND VIEWS
CLOCK_SKEW_ARGS := --sdc constraints/lgc_compact_func.sdc --sram-before-r2
VIEW_PIN_ORDER  := $(CURDIR)/eco/pins_revb.txt
LAYOUT_PICTURE  := doc/layout_compact.png
LAYOUT_IMAGE_ARGS := --regions
POWER_SOURCES      := signoff/lgc_compact.power.toml
POWER_SOURCES_ARGS := --config flow/lgc/config.mk --die 1813.44 1209.60 --top-pitch 100 --top-vdd 60 --top-vss 110
# The routed pins of the derivative are the integration's pin positions, and the floorplan check
# holds the placed pins to them.
export PIN_POSITIONS := $(CURDIR)/flow/lgc_compact/pin_positions.txt
PIN_POSITIONS_LAYOUT := build/lgc_compact/final.def
PIN_POSITIONS_FILE   := flow/lgc_compact/pin_positions.txt
