# REVISION B
export REVB_DIR          ?= build/$(DESIGN_NAME)_revb
export REVB_START        ?= $(RESULTS_DIR)/final.odb
export REVB_PIN_ORDER    := $(CURDIR)/eco/pins_revb.txt
export REVB_SDC_FILE     := $(CURDIR)/constraints/$(DESIGN_NAME)_revb_flow.sdc

# REPAIR OF THE DRIVE NETS
# Setup slack that the repair asks of the drive outputs on placement estimates, to leave room
# for the routed wires.
export REVB_SETUP_MARGIN := 0.2

# Share of the kit's slew limit (2.5 ns) that the repair keeps in hand on the drive nets, in
# percent. At 90 their edges stay near 0.25 ns, as with revision A's port buffers beside the
# pins, although the drive registers now lie up to a millimetre from the new pins.
export REVB_SLEW_MARGIN  := 90
