# The 148.5 MHz grade, level lgc_148: the released flow and settings with the grade's
# constraints, the released die and revision B's pins.
include $(CURDIR)/flow/lgc/config.mk

export SDC_FILE   := $(CURDIR)/constraints/lgc_148_flow.sdc
export FUNC_SDC   := constraints/lgc_148_func.sdc constraints/lgc_func.sdc constraints/lgc_148_slew.sdc

# FLOORPLAN
# The die is the released one, so that the grade fits the second stepping's slot; the
# utilization is what it gives. Pins are revision A's with the drive pins of revision B's
# file, which replace their east-edge entries.
export DIE_SIZE   := 1909.44 1270.08
export PIN_ORDER  := $(CURDIR)/flow/lgc/pins_reva.txt $(CURDIR)/eco/pins_revb.txt
export PIN_POSITIONS := $(CURDIR)/eco/pins_revb_positions.txt

include $(CURDIR)/flow/placement_plan.mk

# CHECKS AND VIEWS
# The grade's skew check also holds each SRAM's clock pin to its read registers' mean arrival.
CLOCK_SKEW_ARGS := --sdc constraints/lgc_148_func.sdc --sram-before-r2
VIEW_PIN_ORDER  := $(CURDIR)/eco/pins_revb.txt
LAYOUT_PICTURE  := doc/layout_148.png
