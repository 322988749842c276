rtl/lgc_pkg.sv
rtl/lgc_sync.sv
rtl/lgc_reset_sync.sv
rtl/lgc_clock_gate.sv
rtl/lgc_sram_coef.sv
rtl/lgc_sram_interp.sv
rtl/lgc_gray_index.sv
rtl/lgc_carry_save_multiplier.sv
rtl/lgc_carry_save_tree.sv
rtl/lgc_cross_correction.sv
rtl/lgc_segment_search.sv
rtl/lgc_interpolation.sv
rtl/lgc_lane.sv
rtl/lgc_flag_pipe.sv
rtl/lgc_table_control.sv
rtl/lgc_apb_slave.sv
rtl/lgc.sv
