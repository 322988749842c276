kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000, as released

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the top level

[timing]
max_slew_ns = 1.0              # every net at every corner; SRAM pins keep their own tighter limits

# CLOCKS
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 7.272              # 137.5 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.22]

# PORTS
# Pixel inputs and drive outputs keep the second stepping's 3.27 ns outside the block.
[[timing.port]]
name = ["pix_*", "drv_*"]
modes = ["func"]
input_ns = [0.0, 3.27]
output_ns = [0.0, 3.27]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan and reset ports in func mode, and the port environment of every port.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.55]
output_ns = [0.0, 2.55]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_mpixel_per_s"
min = 275.0

[[goal]]
figure = "bench_latency_cycles"
max = 11

# The cost-down die: 3:2 at 62% starting utilization. The scan-inserted cells and the ten
# SRAMs (1,319,745 um2 as revision A counts them) over 0.62 give a core of 2,128,621 um2;
# with revision A's core margins the die is 1,813.44 x 1,209.60 um (2,193,537 um2).
[[goal]]
figure = "die_area_um2"
max = 2200000
