# LEVEL LGC_148_ECO1
export ECO1_DIR   ?= build/lgc_148_eco1
export ECO1_START ?= $(RESULTS_DIR)/final.odb
ECO1_START_GDS    ?= $(RESULTS_DIR)/final.gds

# LAYERS
# The changed nets are routed up to Metal3, so that Via3 and every layer above stay as the
# grade has them.
export ECO1_TOP_LAYER := Metal3

# The changed nets' own vias above Metal3 stay open in the blockage of their cut layers, with
# this margin in um around each cut.
export ECO1_HOLE_MARGIN := 1.0

# Patches tried before a shut-in spare pin stops the level
ECO1_ATTEMPTS := 8

# DUTY FLOOR
# One subpixel's floor as spare gates: name, type and inputs (dN is duty bit N). out0 to out2
# become duty bits 0 to 2: out2 = d2 | (~nz & (d1 | d0)), out1 = d1 & (nz | d2) and
# out0 = d0 & (nz | d2), where nz is the OR of d11 to d3.
export ECO1_FLOOR_GATES := n1 nor3 {d11 d10 d9} n2 nor3 {d8 d7 d6} n3 nor3 {d5 d4 d3} \
                           nz nand3 {n1 n2 n3} w or2 {nz d2} out1 and2 {d1 w} out0 and2 {d0 w} \
                           nlo nor2 {d1 d0} m nor2 {nz nlo} out2 or2 {d2 m}

# MASKS
# Masks that the ECO may change, by the names of the kit's layer table.
ECO1_MASKS := Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing
LAYER_TABLE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
