{
  "top": "lgc",
  "files": [
    "build/lgc_148_eco1/rtl/lgc_pkg.sv",
    "build/lgc_148_eco1/rtl/lgc_sync.sv",
    "build/lgc_148_eco1/rtl/lgc_reset_sync.sv",
    "build/lgc_148_eco1/rtl/lgc_clock_gate.sv",
    "build/lgc_148_eco1/rtl/lgc_sram_coef.sv",
    "build/lgc_148_eco1/rtl/lgc_sram_interp.sv",
    "build/lgc_148_eco1/rtl/lgc_gray_index.sv",
    "build/lgc_148_eco1/rtl/lgc_carry_save_multiplier.sv",
    "build/lgc_148_eco1/rtl/lgc_carry_save_tree.sv",
    "build/lgc_148_eco1/rtl/lgc_cross_correction.sv",
    "build/lgc_148_eco1/rtl/lgc_segment_search.sv",
    "build/lgc_148_eco1/rtl/lgc_interpolation.sv",
    "build/lgc_148_eco1/rtl/lgc_lane.sv",
    "build/lgc_148_eco1/rtl/lgc_flag_pipe.sv",
    "build/lgc_148_eco1/rtl/lgc_table_control.sv",
    "build/lgc_148_eco1/rtl/lgc_apb_slave.sv",
    "build/lgc_148_eco1/rtl/lgc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lgc_tb",
    "files": [
      "build/lgc_148_eco1/model/lgc_model_pkg.sv",
      "tb/lgc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=search",
      "+test=extremes",
      "+test=rewrite",
      "+test=staging",
      "+test=resets",
      "+test=reset_start",
      "+test=stopped",
      "+test=latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lgc_148_eco1/model/lgc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lgc_148_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
