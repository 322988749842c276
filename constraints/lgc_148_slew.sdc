# SLEW
# At most 1.0 ns on every net at every corner, in both modes. The SRAM pins keep their own
# tighter limits from their Liberty (0.595 ns slow, 0.476 ns typical, 0.38 ns fast).
set_max_transition 1.0 [current_design]
