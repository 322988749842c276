include = "signoff/lgc.limits.toml"
design = "design.json"

# Revision B keeps the RTL and the synthesized netlist of revision A. Only the layout changes.
[files]
synth = "build/lgc/synth/lgc.v"
def = "build/lgc_revb/final.def"
gds = "build/lgc_revb/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lgc_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lgc_shift.sdc"]

# PORT BUDGETS
# In the controller's second stepping the top level takes 3.27 ns of the cycle outside the
# block on both pixel interfaces.
[[timing.port]]
name = ["pix_*", "drv_*"]
modes = ["func"]
input_ns = [0.0, 3.27]
output_ns = [0.0, 3.27]

# FROZEN
# The ECO starts from revision A's routed layout and keeps its logic, clock tree, outline and
# every pin but the drive pins. The buffers between the drive registers and their pins may be
# resized, moved or added, so placement is not frozen. The cells_* figures count them.
[frozen]
start = "build/lgc/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["drv_*"]
reason = "drv_data, drv_valid, drv_line_start and drv_frame_start are the 99 drive pins that revision B moves to the east half of the north edge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below the word; every register is a 32-bit word and the interface ignores these bits"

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

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched in the layout; the RTL has the ports with scan_out tied low"

# POWER
# The top level runs TopMetal2 straps across the block at a 100 um pitch, VDD at
# y = 60 + 100 k um and VSS at y = 110 + 100 k um, and joins them to the block's TopMetal1
# straps where they cross. Each crossing is a feed point.
[power]
sources.VDD = [
  ["TopMetal1", 45.28, 60.0], ["TopMetal1", 95.68, 60.0], ["TopMetal1", 146.08, 60.0], ["TopMetal1", 196.48, 60.0],
  ["TopMetal1", 246.88, 60.0], ["TopMetal1", 297.28, 60.0], ["TopMetal1", 347.68, 60.0], ["TopMetal1", 398.08, 60.0],
  ["TopMetal1", 448.48, 60.0], ["TopMetal1", 498.88, 60.0], ["TopMetal1", 549.28, 60.0], ["TopMetal1", 599.68, 60.0],
  ["TopMetal1", 650.08, 60.0], ["TopMetal1", 700.48, 60.0], ["TopMetal1", 750.88, 60.0], ["TopMetal1", 801.28, 60.0],
  ["TopMetal1", 851.68, 60.0], ["TopMetal1", 902.08, 60.0], ["TopMetal1", 952.48, 60.0], ["TopMetal1", 1002.88, 60.0],
  ["TopMetal1", 1053.28, 60.0], ["TopMetal1", 1103.68, 60.0], ["TopMetal1", 1154.08, 60.0], ["TopMetal1", 1204.48, 60.0],
  ["TopMetal1", 1254.88, 60.0], ["TopMetal1", 1305.28, 60.0], ["TopMetal1", 1355.68, 60.0], ["TopMetal1", 1406.08, 60.0],
  ["TopMetal1", 1456.48, 60.0], ["TopMetal1", 1506.88, 60.0], ["TopMetal1", 1557.28, 60.0], ["TopMetal1", 1607.68, 60.0],
  ["TopMetal1", 1658.08, 60.0], ["TopMetal1", 1708.48, 60.0], ["TopMetal1", 1758.88, 60.0], ["TopMetal1", 1809.28, 60.0],
  ["TopMetal1", 1859.68, 60.0], ["TopMetal1", 45.28, 160.0], ["TopMetal1", 95.68, 160.0], ["TopMetal1", 146.08, 160.0],
  ["TopMetal1", 196.48, 160.0], ["TopMetal1", 246.88, 160.0], ["TopMetal1", 297.28, 160.0], ["TopMetal1", 347.68, 160.0],
  ["TopMetal1", 398.08, 160.0], ["TopMetal1", 448.48, 160.0], ["TopMetal1", 498.88, 160.0], ["TopMetal1", 549.28, 160.0],
  ["TopMetal1", 599.68, 160.0], ["TopMetal1", 650.08, 160.0], ["TopMetal1", 700.48, 160.0], ["TopMetal1", 750.88, 160.0],
  ["TopMetal1", 801.28, 160.0], ["TopMetal1", 851.68, 160.0], ["TopMetal1", 902.08, 160.0], ["TopMetal1", 952.48, 160.0],
  ["TopMetal1", 1002.88, 160.0], ["TopMetal1", 1053.28, 160.0], ["TopMetal1", 1103.68, 160.0], ["TopMetal1", 1154.08, 160.0],
  ["TopMetal1", 1204.48, 160.0], ["TopMetal1", 1254.88, 160.0], ["TopMetal1", 1305.28, 160.0], ["TopMetal1", 1355.68, 160.0],
  ["TopMetal1", 1406.08, 160.0], ["TopMetal1", 1456.48, 160.0], ["TopMetal1", 1506.88, 160.0], ["TopMetal1", 1557.28, 160.0],
  ["TopMetal1", 1607.68, 160.0], ["TopMetal1", 1658.08, 160.0], ["TopMetal1", 1708.48, 160.0], ["TopMetal1", 1758.88, 160.0],
  ["TopMetal1", 1809.28, 160.0], ["TopMetal1", 1859.68, 160.0], ["TopMetal1", 45.28, 260.0], ["TopMetal1", 95.68, 260.0],
  ["TopMetal1", 146.08, 260.0], ["TopMetal1", 196.48, 260.0], ["TopMetal1", 246.88, 260.0], ["TopMetal1", 297.28, 260.0],
  ["TopMetal1", 347.68, 260.0], ["TopMetal1", 398.08, 260.0], ["TopMetal1", 448.48, 260.0], ["TopMetal1", 498.88, 260.0],
  ["TopMetal1", 549.28, 260.0], ["TopMetal1", 599.68, 260.0], ["TopMetal1", 650.08, 260.0], ["TopMetal1", 700.48, 260.0],
  ["TopMetal1", 750.88, 260.0], ["TopMetal1", 801.28, 260.0], ["TopMetal1", 851.68, 260.0], ["TopMetal1", 902.08, 260.0],
  ["TopMetal1", 952.48, 260.0], ["TopMetal1", 1002.88, 260.0], ["TopMetal1", 1053.28, 260.0], ["TopMetal1", 1103.68, 260.0],
  ["TopMetal1", 1154.08, 260.0], ["TopMetal1", 1204.48, 260.0], ["TopMetal1", 1254.88, 260.0], ["TopMetal1", 1305.28, 260.0],
  ["TopMetal1", 1355.68, 260.0], ["TopMetal1", 1406.08, 260.0], ["TopMetal1", 1456.48, 260.0], ["TopMetal1", 1506.88, 260.0],
  ["TopMetal1", 1557.28, 260.0], ["TopMetal1", 1607.68, 260.0], ["TopMetal1", 1658.08, 260.0], ["TopMetal1", 1708.48, 260.0],
  ["TopMetal1", 1758.88, 260.0], ["TopMetal1", 1809.28, 260.0], ["TopMetal1", 1859.68, 260.0], ["TopMetal1", 45.28, 360.0],
  ["TopMetal1", 95.68, 360.0], ["TopMetal1", 146.08, 360.0], ["TopMetal1", 196.48, 360.0], ["TopMetal1", 246.88, 360.0],
  ["TopMetal1", 297.28, 360.0], ["TopMetal1", 347.68, 360.0], ["TopMetal1", 398.08, 360.0], ["TopMetal1", 448.48, 360.0],
  ["TopMetal1", 498.88, 360.0], ["TopMetal1", 549.28, 360.0], ["TopMetal1", 599.68, 360.0], ["TopMetal1", 650.08, 360.0],
  ["TopMetal1", 700.48, 360.0], ["TopMetal1", 750.88, 360.0], ["TopMetal1", 801.28, 360.0], ["TopMetal1", 851.68, 360.0],
  ["TopMetal1", 902.08, 360.0], ["TopMetal1", 952.48, 360.0], ["TopMetal1", 1002.88, 360.0], ["TopMetal1", 1053.28, 360.0],
  ["TopMetal1", 1103.68, 360.0], ["TopMetal1", 1154.08, 360.0], ["TopMetal1", 1204.48, 360.0], ["TopMetal1", 1254.88, 360.0],
  ["TopMetal1", 1305.28, 360.0], ["TopMetal1", 1355.68, 360.0], ["TopMetal1", 1406.08, 360.0], ["TopMetal1", 1456.48, 360.0],
  ["TopMetal1", 1506.88, 360.0], ["TopMetal1", 1557.28, 360.0], ["TopMetal1", 1607.68, 360.0], ["TopMetal1", 1658.08, 360.0],
  ["TopMetal1", 1708.48, 360.0], ["TopMetal1", 1758.88, 360.0], ["TopMetal1", 1809.28, 360.0], ["TopMetal1", 1859.68, 360.0],
  ["TopMetal1", 45.28, 460.0], ["TopMetal1", 95.68, 460.0], ["TopMetal1", 146.08, 460.0], ["TopMetal1", 196.48, 460.0],
  ["TopMetal1", 246.88, 460.0], ["TopMetal1", 297.28, 460.0], ["TopMetal1", 347.68, 460.0], ["TopMetal1", 398.08, 460.0],
  ["TopMetal1", 448.48, 460.0], ["TopMetal1", 498.88, 460.0], ["TopMetal1", 549.28, 460.0], ["TopMetal1", 599.68, 460.0],
  ["TopMetal1", 650.08, 460.0], ["TopMetal1", 700.48, 460.0], ["TopMetal1", 750.88, 460.0], ["TopMetal1", 801.28, 460.0],
  ["TopMetal1", 851.68, 460.0], ["TopMetal1", 902.08, 460.0], ["TopMetal1", 952.48, 460.0], ["TopMetal1", 1002.88, 460.0],
  ["TopMetal1", 1053.28, 460.0], ["TopMetal1", 1103.68, 460.0], ["TopMetal1", 1154.08, 460.0], ["TopMetal1", 1204.48, 460.0],
  ["TopMetal1", 1254.88, 460.0], ["TopMetal1", 1305.28, 460.0], ["TopMetal1", 1355.68, 460.0], ["TopMetal1", 1406.08, 460.0],
  ["TopMetal1", 1456.48, 460.0], ["TopMetal1", 1506.88, 460.0], ["TopMetal1", 1557.28, 460.0], ["TopMetal1", 1607.68, 460.0],
  ["TopMetal1", 1658.08, 460.0], ["TopMetal1", 1708.48, 460.0], ["TopMetal1", 1758.88, 460.0], ["TopMetal1", 1809.28, 460.0],
  ["TopMetal1", 1859.68, 460.0], ["TopMetal1", 45.28, 560.0], ["TopMetal1", 95.68, 560.0], ["TopMetal1", 146.08, 560.0],
  ["TopMetal1", 196.48, 560.0], ["TopMetal1", 246.88, 560.0], ["TopMetal1", 297.28, 560.0], ["TopMetal1", 347.68, 560.0],
  ["TopMetal1", 398.08, 560.0], ["TopMetal1", 448.48, 560.0], ["TopMetal1", 498.88, 560.0], ["TopMetal1", 549.28, 560.0],
  ["TopMetal1", 599.68, 560.0], ["TopMetal1", 650.08, 560.0], ["TopMetal1", 700.48, 560.0], ["TopMetal1", 750.88, 560.0],
  ["TopMetal1", 801.28, 560.0], ["TopMetal1", 851.68, 560.0], ["TopMetal1", 902.08, 560.0], ["TopMetal1", 952.48, 560.0],
  ["TopMetal1", 1002.88, 560.0], ["TopMetal1", 1053.28, 560.0], ["TopMetal1", 1103.68, 560.0], ["TopMetal1", 1154.08, 560.0],
  ["TopMetal1", 1204.48, 560.0], ["TopMetal1", 1254.88, 560.0], ["TopMetal1", 1305.28, 560.0], ["TopMetal1", 1355.68, 560.0],
  ["TopMetal1", 1406.08, 560.0], ["TopMetal1", 1456.48, 560.0], ["TopMetal1", 1506.88, 560.0], ["TopMetal1", 1557.28, 560.0],
  ["TopMetal1", 1607.68, 560.0], ["TopMetal1", 1658.08, 560.0], ["TopMetal1", 1708.48, 560.0], ["TopMetal1", 1758.88, 560.0],
  ["TopMetal1", 1809.28, 560.0], ["TopMetal1", 1859.68, 560.0], ["TopMetal1", 45.28, 660.0], ["TopMetal1", 95.68, 660.0],
  ["TopMetal1", 146.08, 660.0], ["TopMetal1", 196.48, 660.0], ["TopMetal1", 246.88, 660.0], ["TopMetal1", 297.28, 660.0],
  ["TopMetal1", 347.68, 660.0], ["TopMetal1", 398.08, 660.0], ["TopMetal1", 448.48, 660.0], ["TopMetal1", 498.88, 660.0],
  ["TopMetal1", 549.28, 660.0], ["TopMetal1", 599.68, 660.0], ["TopMetal1", 650.08, 660.0], ["TopMetal1", 700.48, 660.0],
  ["TopMetal1", 750.88, 660.0], ["TopMetal1", 801.28, 660.0], ["TopMetal1", 851.68, 660.0], ["TopMetal1", 902.08, 660.0],
  ["TopMetal1", 952.48, 660.0], ["TopMetal1", 1002.88, 660.0], ["TopMetal1", 1053.28, 660.0], ["TopMetal1", 1103.68, 660.0],
  ["TopMetal1", 1154.08, 660.0], ["TopMetal1", 1204.48, 660.0], ["TopMetal1", 1254.88, 660.0], ["TopMetal1", 1305.28, 660.0],
  ["TopMetal1", 1355.68, 660.0], ["TopMetal1", 1406.08, 660.0], ["TopMetal1", 1456.48, 660.0], ["TopMetal1", 1506.88, 660.0],
  ["TopMetal1", 1557.28, 660.0], ["TopMetal1", 1607.68, 660.0], ["TopMetal1", 1658.08, 660.0], ["TopMetal1", 1708.48, 660.0],
  ["TopMetal1", 1758.88, 660.0], ["TopMetal1", 1809.28, 660.0], ["TopMetal1", 1859.68, 660.0], ["TopMetal1", 45.28, 760.0],
  ["TopMetal1", 95.68, 760.0], ["TopMetal1", 146.08, 760.0], ["TopMetal1", 196.48, 760.0], ["TopMetal1", 246.88, 760.0],
  ["TopMetal1", 297.28, 760.0], ["TopMetal1", 347.68, 760.0], ["TopMetal1", 398.08, 760.0], ["TopMetal1", 448.48, 760.0],
  ["TopMetal1", 498.88, 760.0], ["TopMetal1", 549.28, 760.0], ["TopMetal1", 599.68, 760.0], ["TopMetal1", 650.08, 760.0],
  ["TopMetal1", 700.48, 760.0], ["TopMetal1", 750.88, 760.0], ["TopMetal1", 801.28, 760.0], ["TopMetal1", 851.68, 760.0],
  ["TopMetal1", 902.08, 760.0], ["TopMetal1", 952.48, 760.0], ["TopMetal1", 1002.88, 760.0], ["TopMetal1", 1053.28, 760.0],
  ["TopMetal1", 1103.68, 760.0], ["TopMetal1", 1154.08, 760.0], ["TopMetal1", 1204.48, 760.0], ["TopMetal1", 1254.88, 760.0],
  ["TopMetal1", 1305.28, 760.0], ["TopMetal1", 1355.68, 760.0], ["TopMetal1", 1406.08, 760.0], ["TopMetal1", 1456.48, 760.0],
  ["TopMetal1", 1506.88, 760.0], ["TopMetal1", 1557.28, 760.0], ["TopMetal1", 1607.68, 760.0], ["TopMetal1", 1658.08, 760.0],
  ["TopMetal1", 1708.48, 760.0], ["TopMetal1", 1758.88, 760.0], ["TopMetal1", 1809.28, 760.0], ["TopMetal1", 1859.68, 760.0],
  ["TopMetal1", 45.28, 860.0], ["TopMetal1", 95.68, 860.0], ["TopMetal1", 146.08, 860.0], ["TopMetal1", 196.48, 860.0],
  ["TopMetal1", 246.88, 860.0], ["TopMetal1", 297.28, 860.0], ["TopMetal1", 347.68, 860.0], ["TopMetal1", 398.08, 860.0],
  ["TopMetal1", 448.48, 860.0], ["TopMetal1", 498.88, 860.0], ["TopMetal1", 549.28, 860.0], ["TopMetal1", 599.68, 860.0],
  ["TopMetal1", 650.08, 860.0], ["TopMetal1", 700.48, 860.0], ["TopMetal1", 750.88, 860.0], ["TopMetal1", 801.28, 860.0],
  ["TopMetal1", 851.68, 860.0], ["TopMetal1", 902.08, 860.0], ["TopMetal1", 952.48, 860.0], ["TopMetal1", 1002.88, 860.0],
  ["TopMetal1", 1053.28, 860.0], ["TopMetal1", 1103.68, 860.0], ["TopMetal1", 1154.08, 860.0], ["TopMetal1", 1204.48, 860.0],
  ["TopMetal1", 1254.88, 860.0], ["TopMetal1", 1305.28, 860.0], ["TopMetal1", 1355.68, 860.0], ["TopMetal1", 1406.08, 860.0],
  ["TopMetal1", 1456.48, 860.0], ["TopMetal1", 1506.88, 860.0], ["TopMetal1", 1557.28, 860.0], ["TopMetal1", 1607.68, 860.0],
  ["TopMetal1", 1658.08, 860.0], ["TopMetal1", 1708.48, 860.0], ["TopMetal1", 1758.88, 860.0], ["TopMetal1", 1809.28, 860.0],
  ["TopMetal1", 1859.68, 860.0], ["TopMetal1", 45.28, 960.0], ["TopMetal1", 95.68, 960.0], ["TopMetal1", 146.08, 960.0],
  ["TopMetal1", 196.48, 960.0], ["TopMetal1", 246.88, 960.0], ["TopMetal1", 297.28, 960.0], ["TopMetal1", 347.68, 960.0],
  ["TopMetal1", 398.08, 960.0], ["TopMetal1", 448.48, 960.0], ["TopMetal1", 498.88, 960.0], ["TopMetal1", 549.28, 960.0],
  ["TopMetal1", 599.68, 960.0], ["TopMetal1", 650.08, 960.0], ["TopMetal1", 700.48, 960.0], ["TopMetal1", 750.88, 960.0],
  ["TopMetal1", 801.28, 960.0], ["TopMetal1", 851.68, 960.0], ["TopMetal1", 902.08, 960.0], ["TopMetal1", 952.48, 960.0],
  ["TopMetal1", 1002.88, 960.0], ["TopMetal1", 1053.28, 960.0], ["TopMetal1", 1103.68, 960.0], ["TopMetal1", 1154.08, 960.0],
  ["TopMetal1", 1204.48, 960.0], ["TopMetal1", 1254.88, 960.0], ["TopMetal1", 1305.28, 960.0], ["TopMetal1", 1355.68, 960.0],
  ["TopMetal1", 1406.08, 960.0], ["TopMetal1", 1456.48, 960.0], ["TopMetal1", 1506.88, 960.0], ["TopMetal1", 1557.28, 960.0],
  ["TopMetal1", 1607.68, 960.0], ["TopMetal1", 1658.08, 960.0], ["TopMetal1", 1708.48, 960.0], ["TopMetal1", 1758.88, 960.0],
  ["TopMetal1", 1809.28, 960.0], ["TopMetal1", 1859.68, 960.0], ["TopMetal1", 45.28, 1060.0], ["TopMetal1", 95.68, 1060.0],
  ["TopMetal1", 146.08, 1060.0], ["TopMetal1", 196.48, 1060.0], ["TopMetal1", 246.88, 1060.0], ["TopMetal1", 297.28, 1060.0],
  ["TopMetal1", 347.68, 1060.0], ["TopMetal1", 398.08, 1060.0], ["TopMetal1", 448.48, 1060.0], ["TopMetal1", 498.88, 1060.0],
  ["TopMetal1", 549.28, 1060.0], ["TopMetal1", 599.68, 1060.0], ["TopMetal1", 650.08, 1060.0], ["TopMetal1", 700.48, 1060.0],
  ["TopMetal1", 750.88, 1060.0], ["TopMetal1", 801.28, 1060.0], ["TopMetal1", 851.68, 1060.0], ["TopMetal1", 902.08, 1060.0],
  ["TopMetal1", 952.48, 1060.0], ["TopMetal1", 1002.88, 1060.0], ["TopMetal1", 1053.28, 1060.0], ["TopMetal1", 1103.68, 1060.0],
  ["TopMetal1", 1154.08, 1060.0], ["TopMetal1", 1204.48, 1060.0], ["TopMetal1", 1254.88, 1060.0], ["TopMetal1", 1305.28, 1060.0],
  ["TopMetal1", 1355.68, 1060.0], ["TopMetal1", 1406.08, 1060.0], ["TopMetal1", 1456.48, 1060.0], ["TopMetal1", 1506.88, 1060.0],
  ["TopMetal1", 1557.28, 1060.0], ["TopMetal1", 1607.68, 1060.0], ["TopMetal1", 1658.08, 1060.0], ["TopMetal1", 1708.48, 1060.0],
  ["TopMetal1", 1758.88, 1060.0], ["TopMetal1", 1809.28, 1060.0], ["TopMetal1", 1859.68, 1060.0], ["TopMetal1", 45.28, 1160.0],
  ["TopMetal1", 95.68, 1160.0], ["TopMetal1", 146.08, 1160.0], ["TopMetal1", 196.48, 1160.0], ["TopMetal1", 246.88, 1160.0],
  ["TopMetal1", 297.28, 1160.0], ["TopMetal1", 347.68, 1160.0], ["TopMetal1", 398.08, 1160.0], ["TopMetal1", 448.48, 1160.0],
  ["TopMetal1", 498.88, 1160.0], ["TopMetal1", 549.28, 1160.0], ["TopMetal1", 599.68, 1160.0], ["TopMetal1", 650.08, 1160.0],
  ["TopMetal1", 700.48, 1160.0], ["TopMetal1", 750.88, 1160.0], ["TopMetal1", 801.28, 1160.0], ["TopMetal1", 851.68, 1160.0],
  ["TopMetal1", 902.08, 1160.0], ["TopMetal1", 952.48, 1160.0], ["TopMetal1", 1002.88, 1160.0], ["TopMetal1", 1053.28, 1160.0],
  ["TopMetal1", 1103.68, 1160.0], ["TopMetal1", 1154.08, 1160.0], ["TopMetal1", 1204.48, 1160.0], ["TopMetal1", 1254.88, 1160.0],
  ["TopMetal1", 1305.28, 1160.0], ["TopMetal1", 1355.68, 1160.0], ["TopMetal1", 1406.08, 1160.0], ["TopMetal1", 1456.48, 1160.0],
  ["TopMetal1", 1506.88, 1160.0], ["TopMetal1", 1557.28, 1160.0], ["TopMetal1", 1607.68, 1160.0], ["TopMetal1", 1658.08, 1160.0],
  ["TopMetal1", 1708.48, 1160.0], ["TopMetal1", 1758.88, 1160.0], ["TopMetal1", 1809.28, 1160.0], ["TopMetal1", 1859.68, 1160.0],
]
sources.VSS = [
  ["TopMetal1", 20.08, 110.0], ["TopMetal1", 70.48, 110.0], ["TopMetal1", 120.88, 110.0], ["TopMetal1", 171.28, 110.0],
  ["TopMetal1", 221.68, 110.0], ["TopMetal1", 272.08, 110.0], ["TopMetal1", 322.48, 110.0], ["TopMetal1", 372.88, 110.0],
  ["TopMetal1", 423.28, 110.0], ["TopMetal1", 473.68, 110.0], ["TopMetal1", 524.08, 110.0], ["TopMetal1", 574.48, 110.0],
  ["TopMetal1", 624.88, 110.0], ["TopMetal1", 675.28, 110.0], ["TopMetal1", 725.68, 110.0], ["TopMetal1", 776.08, 110.0],
  ["TopMetal1", 826.48, 110.0], ["TopMetal1", 876.88, 110.0], ["TopMetal1", 927.28, 110.0], ["TopMetal1", 977.68, 110.0],
  ["TopMetal1", 1028.08, 110.0], ["TopMetal1", 1078.48, 110.0], ["TopMetal1", 1128.88, 110.0], ["TopMetal1", 1179.28, 110.0],
  ["TopMetal1", 1229.68, 110.0], ["TopMetal1", 1280.08, 110.0], ["TopMetal1", 1330.48, 110.0], ["TopMetal1", 1380.88, 110.0],
  ["TopMetal1", 1431.28, 110.0], ["TopMetal1", 1481.68, 110.0], ["TopMetal1", 1532.08, 110.0], ["TopMetal1", 1582.48, 110.0],
  ["TopMetal1", 1632.88, 110.0], ["TopMetal1", 1683.28, 110.0], ["TopMetal1", 1733.68, 110.0], ["TopMetal1", 1784.08, 110.0],
  ["TopMetal1", 1834.48, 110.0], ["TopMetal1", 1884.88, 110.0], ["TopMetal1", 20.08, 210.0], ["TopMetal1", 70.48, 210.0],
  ["TopMetal1", 120.88, 210.0], ["TopMetal1", 171.28, 210.0], ["TopMetal1", 221.68, 210.0], ["TopMetal1", 272.08, 210.0],
  ["TopMetal1", 322.48, 210.0], ["TopMetal1", 372.88, 210.0], ["TopMetal1", 423.28, 210.0], ["TopMetal1", 473.68, 210.0],
  ["TopMetal1", 524.08, 210.0], ["TopMetal1", 574.48, 210.0], ["TopMetal1", 624.88, 210.0], ["TopMetal1", 675.28, 210.0],
  ["TopMetal1", 725.68, 210.0], ["TopMetal1", 776.08, 210.0], ["TopMetal1", 826.48, 210.0], ["TopMetal1", 876.88, 210.0],
  ["TopMetal1", 927.28, 210.0], ["TopMetal1", 977.68, 210.0], ["TopMetal1", 1028.08, 210.0], ["TopMetal1", 1078.48, 210.0],
  ["TopMetal1", 1128.88, 210.0], ["TopMetal1", 1179.28, 210.0], ["TopMetal1", 1229.68, 210.0], ["TopMetal1", 1280.08, 210.0],
  ["TopMetal1", 1330.48, 210.0], ["TopMetal1", 1380.88, 210.0], ["TopMetal1", 1431.28, 210.0], ["TopMetal1", 1481.68, 210.0],
  ["TopMetal1", 1532.08, 210.0], ["TopMetal1", 1582.48, 210.0], ["TopMetal1", 1632.88, 210.0], ["TopMetal1", 1683.28, 210.0],
  ["TopMetal1", 1733.68, 210.0], ["TopMetal1", 1784.08, 210.0], ["TopMetal1", 1834.48, 210.0], ["TopMetal1", 1884.88, 210.0],
  ["TopMetal1", 20.08, 310.0], ["TopMetal1", 70.48, 310.0], ["TopMetal1", 120.88, 310.0], ["TopMetal1", 171.28, 310.0],
  ["TopMetal1", 221.68, 310.0], ["TopMetal1", 272.08, 310.0], ["TopMetal1", 322.48, 310.0], ["TopMetal1", 372.88, 310.0],
  ["TopMetal1", 423.28, 310.0], ["TopMetal1", 473.68, 310.0], ["TopMetal1", 524.08, 310.0], ["TopMetal1", 574.48, 310.0],
  ["TopMetal1", 624.88, 310.0], ["TopMetal1", 675.28, 310.0], ["TopMetal1", 725.68, 310.0], ["TopMetal1", 776.08, 310.0],
  ["TopMetal1", 826.48, 310.0], ["TopMetal1", 876.88, 310.0], ["TopMetal1", 927.28, 310.0], ["TopMetal1", 977.68, 310.0],
  ["TopMetal1", 1028.08, 310.0], ["TopMetal1", 1078.48, 310.0], ["TopMetal1", 1128.88, 310.0], ["TopMetal1", 1179.28, 310.0],
  ["TopMetal1", 1229.68, 310.0], ["TopMetal1", 1280.08, 310.0], ["TopMetal1", 1330.48, 310.0], ["TopMetal1", 1380.88, 310.0],
  ["TopMetal1", 1431.28, 310.0], ["TopMetal1", 1481.68, 310.0], ["TopMetal1", 1532.08, 310.0], ["TopMetal1", 1582.48, 310.0],
  ["TopMetal1", 1632.88, 310.0], ["TopMetal1", 1683.28, 310.0], ["TopMetal1", 1733.68, 310.0], ["TopMetal1", 1784.08, 310.0],
  ["TopMetal1", 1834.48, 310.0], ["TopMetal1", 1884.88, 310.0], ["TopMetal1", 20.08, 410.0], ["TopMetal1", 70.48, 410.0],
  ["TopMetal1", 120.88, 410.0], ["TopMetal1", 171.28, 410.0], ["TopMetal1", 221.68, 410.0], ["TopMetal1", 272.08, 410.0],
  ["TopMetal1", 322.48, 410.0], ["TopMetal1", 372.88, 410.0], ["TopMetal1", 423.28, 410.0], ["TopMetal1", 473.68, 410.0],
  ["TopMetal1", 524.08, 410.0], ["TopMetal1", 574.48, 410.0], ["TopMetal1", 624.88, 410.0], ["TopMetal1", 675.28, 410.0],
  ["TopMetal1", 725.68, 410.0], ["TopMetal1", 776.08, 410.0], ["TopMetal1", 826.48, 410.0], ["TopMetal1", 876.88, 410.0],
  ["TopMetal1", 927.28, 410.0], ["TopMetal1", 977.68, 410.0], ["TopMetal1", 1028.08, 410.0], ["TopMetal1", 1078.48, 410.0],
  ["TopMetal1", 1128.88, 410.0], ["TopMetal1", 1179.28, 410.0], ["TopMetal1", 1229.68, 410.0], ["TopMetal1", 1280.08, 410.0],
  ["TopMetal1", 1330.48, 410.0], ["TopMetal1", 1380.88, 410.0], ["TopMetal1", 1431.28, 410.0], ["TopMetal1", 1481.68, 410.0],
  ["TopMetal1", 1532.08, 410.0], ["TopMetal1", 1582.48, 410.0], ["TopMetal1", 1632.88, 410.0], ["TopMetal1", 1683.28, 410.0],
  ["TopMetal1", 1733.68, 410.0], ["TopMetal1", 1784.08, 410.0], ["TopMetal1", 1834.48, 410.0], ["TopMetal1", 1884.88, 410.0],
  ["TopMetal1", 20.08, 510.0], ["TopMetal1", 70.48, 510.0], ["TopMetal1", 120.88, 510.0], ["TopMetal1", 171.28, 510.0],
  ["TopMetal1", 221.68, 510.0], ["TopMetal1", 272.08, 510.0], ["TopMetal1", 322.48, 510.0], ["TopMetal1", 372.88, 510.0],
  ["TopMetal1", 423.28, 510.0], ["TopMetal1", 473.68, 510.0], ["TopMetal1", 524.08, 510.0], ["TopMetal1", 574.48, 510.0],
  ["TopMetal1", 624.88, 510.0], ["TopMetal1", 675.28, 510.0], ["TopMetal1", 725.68, 510.0], ["TopMetal1", 776.08, 510.0],
  ["TopMetal1", 826.48, 510.0], ["TopMetal1", 876.88, 510.0], ["TopMetal1", 927.28, 510.0], ["TopMetal1", 977.68, 510.0],
  ["TopMetal1", 1028.08, 510.0], ["TopMetal1", 1078.48, 510.0], ["TopMetal1", 1128.88, 510.0], ["TopMetal1", 1179.28, 510.0],
  ["TopMetal1", 1229.68, 510.0], ["TopMetal1", 1280.08, 510.0], ["TopMetal1", 1330.48, 510.0], ["TopMetal1", 1380.88, 510.0],
  ["TopMetal1", 1431.28, 510.0], ["TopMetal1", 1481.68, 510.0], ["TopMetal1", 1532.08, 510.0], ["TopMetal1", 1582.48, 510.0],
  ["TopMetal1", 1632.88, 510.0], ["TopMetal1", 1683.28, 510.0], ["TopMetal1", 1733.68, 510.0], ["TopMetal1", 1784.08, 510.0],
  ["TopMetal1", 1834.48, 510.0], ["TopMetal1", 1884.88, 510.0], ["TopMetal1", 20.08, 610.0], ["TopMetal1", 70.48, 610.0],
  ["TopMetal1", 120.88, 610.0], ["TopMetal1", 171.28, 610.0], ["TopMetal1", 221.68, 610.0], ["TopMetal1", 272.08, 610.0],
  ["TopMetal1", 322.48, 610.0], ["TopMetal1", 372.88, 610.0], ["TopMetal1", 423.28, 610.0], ["TopMetal1", 473.68, 610.0],
  ["TopMetal1", 524.08, 610.0], ["TopMetal1", 574.48, 610.0], ["TopMetal1", 624.88, 610.0], ["TopMetal1", 675.28, 610.0],
  ["TopMetal1", 725.68, 610.0], ["TopMetal1", 776.08, 610.0], ["TopMetal1", 826.48, 610.0], ["TopMetal1", 876.88, 610.0],
  ["TopMetal1", 927.28, 610.0], ["TopMetal1", 977.68, 610.0], ["TopMetal1", 1028.08, 610.0], ["TopMetal1", 1078.48, 610.0],
  ["TopMetal1", 1128.88, 610.0], ["TopMetal1", 1179.28, 610.0], ["TopMetal1", 1229.68, 610.0], ["TopMetal1", 1280.08, 610.0],
  ["TopMetal1", 1330.48, 610.0], ["TopMetal1", 1380.88, 610.0], ["TopMetal1", 1431.28, 610.0], ["TopMetal1", 1481.68, 610.0],
  ["TopMetal1", 1532.08, 610.0], ["TopMetal1", 1582.48, 610.0], ["TopMetal1", 1632.88, 610.0], ["TopMetal1", 1683.28, 610.0],
  ["TopMetal1", 1733.68, 610.0], ["TopMetal1", 1784.08, 610.0], ["TopMetal1", 1834.48, 610.0], ["TopMetal1", 1884.88, 610.0],
  ["TopMetal1", 20.08, 710.0], ["TopMetal1", 70.48, 710.0], ["TopMetal1", 120.88, 710.0], ["TopMetal1", 171.28, 710.0],
  ["TopMetal1", 221.68, 710.0], ["TopMetal1", 272.08, 710.0], ["TopMetal1", 322.48, 710.0], ["TopMetal1", 372.88, 710.0],
  ["TopMetal1", 423.28, 710.0], ["TopMetal1", 473.68, 710.0], ["TopMetal1", 524.08, 710.0], ["TopMetal1", 574.48, 710.0],
  ["TopMetal1", 624.88, 710.0], ["TopMetal1", 675.28, 710.0], ["TopMetal1", 725.68, 710.0], ["TopMetal1", 776.08, 710.0],
  ["TopMetal1", 826.48, 710.0], ["TopMetal1", 876.88, 710.0], ["TopMetal1", 927.28, 710.0], ["TopMetal1", 977.68, 710.0],
  ["TopMetal1", 1028.08, 710.0], ["TopMetal1", 1078.48, 710.0], ["TopMetal1", 1128.88, 710.0], ["TopMetal1", 1179.28, 710.0],
  ["TopMetal1", 1229.68, 710.0], ["TopMetal1", 1280.08, 710.0], ["TopMetal1", 1330.48, 710.0], ["TopMetal1", 1380.88, 710.0],
  ["TopMetal1", 1431.28, 710.0], ["TopMetal1", 1481.68, 710.0], ["TopMetal1", 1532.08, 710.0], ["TopMetal1", 1582.48, 710.0],
  ["TopMetal1", 1632.88, 710.0], ["TopMetal1", 1683.28, 710.0], ["TopMetal1", 1733.68, 710.0], ["TopMetal1", 1784.08, 710.0],
  ["TopMetal1", 1834.48, 710.0], ["TopMetal1", 1884.88, 710.0], ["TopMetal1", 20.08, 810.0], ["TopMetal1", 70.48, 810.0],
  ["TopMetal1", 120.88, 810.0], ["TopMetal1", 171.28, 810.0], ["TopMetal1", 221.68, 810.0], ["TopMetal1", 272.08, 810.0],
  ["TopMetal1", 322.48, 810.0], ["TopMetal1", 372.88, 810.0], ["TopMetal1", 423.28, 810.0], ["TopMetal1", 473.68, 810.0],
  ["TopMetal1", 524.08, 810.0], ["TopMetal1", 574.48, 810.0], ["TopMetal1", 624.88, 810.0], ["TopMetal1", 675.28, 810.0],
  ["TopMetal1", 725.68, 810.0], ["TopMetal1", 776.08, 810.0], ["TopMetal1", 826.48, 810.0], ["TopMetal1", 876.88, 810.0],
  ["TopMetal1", 927.28, 810.0], ["TopMetal1", 977.68, 810.0], ["TopMetal1", 1028.08, 810.0], ["TopMetal1", 1078.48, 810.0],
  ["TopMetal1", 1128.88, 810.0], ["TopMetal1", 1179.28, 810.0], ["TopMetal1", 1229.68, 810.0], ["TopMetal1", 1280.08, 810.0],
  ["TopMetal1", 1330.48, 810.0], ["TopMetal1", 1380.88, 810.0], ["TopMetal1", 1431.28, 810.0], ["TopMetal1", 1481.68, 810.0],
  ["TopMetal1", 1532.08, 810.0], ["TopMetal1", 1582.48, 810.0], ["TopMetal1", 1632.88, 810.0], ["TopMetal1", 1683.28, 810.0],
  ["TopMetal1", 1733.68, 810.0], ["TopMetal1", 1784.08, 810.0], ["TopMetal1", 1834.48, 810.0], ["TopMetal1", 1884.88, 810.0],
  ["TopMetal1", 20.08, 910.0], ["TopMetal1", 70.48, 910.0], ["TopMetal1", 120.88, 910.0], ["TopMetal1", 171.28, 910.0],
  ["TopMetal1", 221.68, 910.0], ["TopMetal1", 272.08, 910.0], ["TopMetal1", 322.48, 910.0], ["TopMetal1", 372.88, 910.0],
  ["TopMetal1", 423.28, 910.0], ["TopMetal1", 473.68, 910.0], ["TopMetal1", 524.08, 910.0], ["TopMetal1", 574.48, 910.0],
  ["TopMetal1", 624.88, 910.0], ["TopMetal1", 675.28, 910.0], ["TopMetal1", 725.68, 910.0], ["TopMetal1", 776.08, 910.0],
  ["TopMetal1", 826.48, 910.0], ["TopMetal1", 876.88, 910.0], ["TopMetal1", 927.28, 910.0], ["TopMetal1", 977.68, 910.0],
  ["TopMetal1", 1028.08, 910.0], ["TopMetal1", 1078.48, 910.0], ["TopMetal1", 1128.88, 910.0], ["TopMetal1", 1179.28, 910.0],
  ["TopMetal1", 1229.68, 910.0], ["TopMetal1", 1280.08, 910.0], ["TopMetal1", 1330.48, 910.0], ["TopMetal1", 1380.88, 910.0],
  ["TopMetal1", 1431.28, 910.0], ["TopMetal1", 1481.68, 910.0], ["TopMetal1", 1532.08, 910.0], ["TopMetal1", 1582.48, 910.0],
  ["TopMetal1", 1632.88, 910.0], ["TopMetal1", 1683.28, 910.0], ["TopMetal1", 1733.68, 910.0], ["TopMetal1", 1784.08, 910.0],
  ["TopMetal1", 1834.48, 910.0], ["TopMetal1", 1884.88, 910.0], ["TopMetal1", 20.08, 1010.0], ["TopMetal1", 70.48, 1010.0],
  ["TopMetal1", 120.88, 1010.0], ["TopMetal1", 171.28, 1010.0], ["TopMetal1", 221.68, 1010.0], ["TopMetal1", 272.08, 1010.0],
  ["TopMetal1", 322.48, 1010.0], ["TopMetal1", 372.88, 1010.0], ["TopMetal1", 423.28, 1010.0], ["TopMetal1", 473.68, 1010.0],
  ["TopMetal1", 524.08, 1010.0], ["TopMetal1", 574.48, 1010.0], ["TopMetal1", 624.88, 1010.0], ["TopMetal1", 675.28, 1010.0],
  ["TopMetal1", 725.68, 1010.0], ["TopMetal1", 776.08, 1010.0], ["TopMetal1", 826.48, 1010.0], ["TopMetal1", 876.88, 1010.0],
  ["TopMetal1", 927.28, 1010.0], ["TopMetal1", 977.68, 1010.0], ["TopMetal1", 1028.08, 1010.0], ["TopMetal1", 1078.48, 1010.0],
  ["TopMetal1", 1128.88, 1010.0], ["TopMetal1", 1179.28, 1010.0], ["TopMetal1", 1229.68, 1010.0], ["TopMetal1", 1280.08, 1010.0],
  ["TopMetal1", 1330.48, 1010.0], ["TopMetal1", 1380.88, 1010.0], ["TopMetal1", 1431.28, 1010.0], ["TopMetal1", 1481.68, 1010.0],
  ["TopMetal1", 1532.08, 1010.0], ["TopMetal1", 1582.48, 1010.0], ["TopMetal1", 1632.88, 1010.0], ["TopMetal1", 1683.28, 1010.0],
  ["TopMetal1", 1733.68, 1010.0], ["TopMetal1", 1784.08, 1010.0], ["TopMetal1", 1834.48, 1010.0], ["TopMetal1", 1884.88, 1010.0],
  ["TopMetal1", 20.08, 1110.0], ["TopMetal1", 70.48, 1110.0], ["TopMetal1", 120.88, 1110.0], ["TopMetal1", 171.28, 1110.0],
  ["TopMetal1", 221.68, 1110.0], ["TopMetal1", 272.08, 1110.0], ["TopMetal1", 322.48, 1110.0], ["TopMetal1", 372.88, 1110.0],
  ["TopMetal1", 423.28, 1110.0], ["TopMetal1", 473.68, 1110.0], ["TopMetal1", 524.08, 1110.0], ["TopMetal1", 574.48, 1110.0],
  ["TopMetal1", 624.88, 1110.0], ["TopMetal1", 675.28, 1110.0], ["TopMetal1", 725.68, 1110.0], ["TopMetal1", 776.08, 1110.0],
  ["TopMetal1", 826.48, 1110.0], ["TopMetal1", 876.88, 1110.0], ["TopMetal1", 927.28, 1110.0], ["TopMetal1", 977.68, 1110.0],
  ["TopMetal1", 1028.08, 1110.0], ["TopMetal1", 1078.48, 1110.0], ["TopMetal1", 1128.88, 1110.0], ["TopMetal1", 1179.28, 1110.0],
  ["TopMetal1", 1229.68, 1110.0], ["TopMetal1", 1280.08, 1110.0], ["TopMetal1", 1330.48, 1110.0], ["TopMetal1", 1380.88, 1110.0],
  ["TopMetal1", 1431.28, 1110.0], ["TopMetal1", 1481.68, 1110.0], ["TopMetal1", 1532.08, 1110.0], ["TopMetal1", 1582.48, 1110.0],
  ["TopMetal1", 1632.88, 1110.0], ["TopMetal1", 1683.28, 1110.0], ["TopMetal1", 1733.68, 1110.0], ["TopMetal1", 1784.08, 1110.0],
  ["TopMetal1", 1834.48, 1110.0], ["TopMetal1", 1884.88, 1110.0], ["TopMetal1", 20.08, 1210.0], ["TopMetal1", 70.48, 1210.0],
  ["TopMetal1", 120.88, 1210.0], ["TopMetal1", 171.28, 1210.0], ["TopMetal1", 221.68, 1210.0], ["TopMetal1", 272.08, 1210.0],
  ["TopMetal1", 322.48, 1210.0], ["TopMetal1", 372.88, 1210.0], ["TopMetal1", 423.28, 1210.0], ["TopMetal1", 473.68, 1210.0],
  ["TopMetal1", 524.08, 1210.0], ["TopMetal1", 574.48, 1210.0], ["TopMetal1", 624.88, 1210.0], ["TopMetal1", 675.28, 1210.0],
  ["TopMetal1", 725.68, 1210.0], ["TopMetal1", 776.08, 1210.0], ["TopMetal1", 826.48, 1210.0], ["TopMetal1", 876.88, 1210.0],
  ["TopMetal1", 927.28, 1210.0], ["TopMetal1", 977.68, 1210.0], ["TopMetal1", 1028.08, 1210.0], ["TopMetal1", 1078.48, 1210.0],
  ["TopMetal1", 1128.88, 1210.0], ["TopMetal1", 1179.28, 1210.0], ["TopMetal1", 1229.68, 1210.0], ["TopMetal1", 1280.08, 1210.0],
  ["TopMetal1", 1330.48, 1210.0], ["TopMetal1", 1380.88, 1210.0], ["TopMetal1", 1431.28, 1210.0], ["TopMetal1", 1481.68, 1210.0],
  ["TopMetal1", 1532.08, 1210.0], ["TopMetal1", 1582.48, 1210.0], ["TopMetal1", 1632.88, 1210.0], ["TopMetal1", 1683.28, 1210.0],
  ["TopMetal1", 1733.68, 1210.0], ["TopMetal1", 1784.08, 1210.0], ["TopMetal1", 1834.48, 1210.0], ["TopMetal1", 1884.88, 1210.0],
]
