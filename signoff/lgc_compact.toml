# The compact derivative: revision A's netlist of the released RTL at 137.5 MHz, laid out anew
# in the cost-down slot of 1,813.44 x 1,209.60 um with revision B's pins and budgets, the
# grade's slew limit and its spare field. The locked limits hold the port budgets and the slot.
include = ["signoff/lgc_compact.limits.toml", "signoff/lgc_compact.power.toml"]
design = "design.json"

# A trial layout in another folder is judged with -D build=FOLDER.
[vars]
build = "build/lgc_compact"

[files]
synth = "build/lgc/synth/lgc.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lgc_compact_func.sdc"]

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
