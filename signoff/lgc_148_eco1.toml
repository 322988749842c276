# The grade's metal-only ECO: the duty floor and ID version 0x02 made with the grade's spare
# cells on its routed layout. The grade's limits stand unchanged.
include = ["signoff/lgc_148.limits.toml", "signoff/lgc.power.toml"]
design = "designs/lgc_148_eco1.json"

# The netlist is the patched RTL synthesized at 6.734 ns.
[files]
synth = "build/lgc_148_eco1/synth/lgc.v"
def = "build/lgc_148_eco1/final.def"
gds = "build/lgc_148_eco1/final.gds"

# FROZEN
# Every cell of the grade stays as and where it is, fill and ties included; only Metal1 to
# Metal3 and Via1 and Via2 may change, so every layer from Via3 up is held.
[frozen]
start = "build/lgc_148/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# TARGETS
# Spare cells only: nothing added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lgc_148_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lgc_shift.sdc", "constraints/lgc_148_slew.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through two-flop reset synchronizers; pix_rst_n also feeds the plain synchronizer that resets the table issue flops on a clock edge"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every register clear directly while the clocks stand still"

[[crossing]]
scheme = "synchroniser"
from = ["apb_slave.request", "apb_slave.clear_request*"]
reason = "request toggle and clear level from the APB half, each through a two-flop synchronizer on pix_clk; the clear flop is set by reset, so synthesis stores its complement and names the cell with a suffix"

[[crossing]]
scheme = "synchroniser"
from = ["table_control.acknowledge", "table_control.clear_acknowledge"]
reason = "acknowledge toggle and clear answer from the pixel half, each through a two-flop synchronizer on apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["pixel_reset_sync.second_stage"]
reason = "pixel reset status, synchronized again onto apb_clk for PIX_RESET and the refusal of pixel-domain accesses"

[[crossing]]
scheme = "qualified"
from = ["apb_slave.request_address", "apb_slave.request_write", "apb_slave.request_data"]
reason = "request held in the APB domain from before the request toggle until the acknowledge returns; the pixel half loads it only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["table_control.read_data"]
reason = "read word held in the pixel domain until the next request; the APB half loads it only after the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below the word; every register is a 32-bit word and the interface ignores these bits"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched in the layout; the RTL has the ports with scan_out tied low"

# FLOOR BENCH
[[extra_bench]]
top = "lgc_floor_tb"
files = ["build/lgc_148_eco1/model/lgc_model_pkg.sv", "eco/lgc_148_eco1/lgc_floor_tb.sv"]
plusargs = ["+test=floor", "+test=random"]
