# Settings that the 148.5 MHz grade and the compact derivative share: the grade's placement
# plan, spare field, repair margins and clock-tree steps. A level's own settings follow its
# include line and may override these.

# REPORTS
# The worst path of each budget class at placement, after the tree, at global route and routed.
export REPORT_PATH_CLASSES := 1

# PLACEMENT
# Every tied input gets its own tie cell, since the 1.0 ns slew limit reaches tie nets too.
export TIE_SEPARATION := 1

# PLACEMENT PLAN
# Each word turns on one part of the grade's floorplan script: the drive register bank under
# the north-east pins, the table controller's state registers beside the west-middle pins,
# each read register under its SRAM pin, and the pix_valid buffer tree.
export PLACEMENT_PLAN   := drive control r2 pix_valid
export DRIVE_BANK_DEPTH := 60
export CONTROL_BOX      := 150 100
export PIX_VALID_ROOT   := sg13g2_buf_8
export PIX_VALID_BRANCH := sg13g2_buf_4

# SPARE CELLS
# Clusters of spare gates at planned points and spare scan flops, dense over the drive bank
# and its approach, the table controller's box and the APB slave, thin over the lanes.
# A drive cluster holds the duty floor of one subpixel and one of each other type; every other
# cluster holds one gate of each type. SPARE_CLUSTERS and SPARE_FLOPS give counts by area.
export SPARE_FIELD        := 1
export SPARE_MIX          := inv 1 buf 1 nand2 1 nor2 1 nand3 1 nor3 1 and2 1 or2 1 xor2 1 xnor2 1 mux2 1 a21oi 1 o21ai 1
export SPARE_MIX_DRIVE    := nor3 3 nand3 1 nor2 2 and2 2 or2 2 inv 1 buf 1 nand2 1 xor2 1 xnor2 1 mux2 1 a21oi 1 o21ai 1
export SPARE_CLUSTERS     := drive 12 control 4 apb 6 thin 40
export SPARE_FLOPS        := drive 12 control 6 apb 8 thin 8
export SPARE_FLOP         := sg13g2_sdfrbpq_1
export SPARE_CLUSTER_SIZE := 40 30
export SPARE_DRIVE_REACH  := 40
export SPARE_APB_BOX      := 160 120
export SPARE_THIN_PITCH   := 120 100
export SPARE_MACRO_MARGIN := 25

# REPAIR MARGINS
# Repair aims 0.3 ns above zero before routing and 0.25 ns on the routed wires. At the
# released margins (0 and 0.05 ns) the plan's layouts kept a few long nets in the colour sums
# and signed off at +0.17 to +0.19 ns.
export SETUP_SLACK_MARGIN  := 0.3
export ROUTED_SETUP_MARGIN := 0.25

# CLOCK TREE AND REPAIR
# Input ports get fresh buffers after the tree, since the placer's own buffers there can be
# removed by repair and leave a port on logic.
export FRESH_PORT_BUFFERS := 1
# Each SRAM's clock pin is moved up the tree until it arrives 0.1 ns ahead of the mean
# arrival at its read registers at the slow corner.
export SRAM_CLOCK_LEAD := 0.1
