# Functional constraints of the compact derivative, level lgc_compact: the released file with
# revision B's 3.27 ns outside the block on both pixel interfaces, and the grade's slew limit.
source [file join [file dirname [info script]] lgc_func.sdc]

# PIXEL INPUT AND DRIVE OUTPUT
# These lines replace the maximum delays of the released file on the same clock and reference
# pin, and the minimum delays stay at 0.
set_input_delay {*}$pixel_clock -max 3.27 $pixel_inputs
set_output_delay {*}$pixel_clock -max 3.27 $drive_outputs

source [file join [file dirname [info script]] lgc_148_slew.sdc]
