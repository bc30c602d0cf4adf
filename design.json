{
  "top": "bauxite_ltm",
  "files": [
    "rtl/bauxite_ltm.sv",
    "rtl/ltm_apb_if.sv",
    "rtl/ltm_bank_xbar.sv",
    "rtl/ltm_bist.sv",
    "rtl/ltm_bist_collar.sv",
    "rtl/ltm_clock_gate.sv",
    "rtl/ltm_divider.sv",
    "rtl/ltm_filter_engine.sv",
    "rtl/ltm_filter_lane.sv",
    "rtl/ltm_grid_builder.sv",
    "rtl/ltm_interp.sv",
    "rtl/ltm_log2.sv",
    "rtl/ltm_pixel_in.sv",
    "rtl/ltm_pixel_out.sv",
    "rtl/ltm_pixel_path.sv",
    "rtl/ltm_pwl.sv",
    "rtl/ltm_regs.sv",
    "rtl/ltm_reset_sync.sv",
    "rtl/ltm_scale.sv",
    "rtl/ltm_sram_256x64.sv",
    "rtl/ltm_sram_512x64.sv",
    "rtl/ltm_sync.sv",
    "rtl/ltm_weight_lut.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bauxite_ltm_tb",
    "files": [
      "tb/bauxite_ltm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=stream",
      "+test=backpressure",
      "+test=regs",
      "+test=frames",
      "+test=heights",
      "+test=commit",
      "+test=stall",
      "+test=resets",
      "+test=bist",
      "+test=bist_fault +macro_fault=u_grid_bank[2]",
      "+test=bist_fault +macro_fault=u_line_sram[1]",
      "+test=workload"
    ],
    "defines": [],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ltm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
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
