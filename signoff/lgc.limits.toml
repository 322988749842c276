kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the top level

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

# Pixel and drive ports in func mode. This entry comes last and names every port and mode,
# so that revision B's configuration can tighten it to 3.27 ns with a named entry.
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

# Outline at RTL freeze: 3:2 at 56% starting utilization. The scan-inserted cells
# (about 521,900 um2) and the ten SRAMs (797,822 um2) over 0.56 give a core of about
# 2,356,700 um2; the 10 um ring to the die gives 2,425,100 um2. The ceiling leaves 0.6%.
[[goal]]
figure = "die_area_um2"
max = 2440000
