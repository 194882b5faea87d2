{
  "top": "sfc",
  "files": [
    "rtl/sfc_sync.sv",
    "rtl/sfc_reset_sync.sv",
    "rtl/sfc_clock_gate.sv",
    "rtl/sfc_sram_512x64.sv",
    "rtl/sfc_sram_256x16.sv",
    "rtl/sfc_pixel_in.sv",
    "rtl/sfc_map_lane.sv",
    "rtl/sfc_mapper.sv",
    "rtl/sfc_vectors.sv",
    "rtl/sfc_gather.sv",
    "rtl/sfc_corrector.sv",
    "rtl/sfc_plane_writer.sv",
    "rtl/sfc_budget.sv",
    "rtl/sfc_regs.sv",
    "rtl/sfc_mbist_collar.sv",
    "rtl/sfc_mbist.sv",
    "rtl/sfc_tap.sv",
    "rtl/sfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_px",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_px_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfc_tb",
    "files": [
      "tb/sfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_midline",
      "+test=mbist_reset",
      "+test=invalid_clear",
      "+test=reset_px",
      "+test=reset_bus",
      "+test=reset_tap",
      "+test=reset_all",
      "+test=backpressure",
      "+test=frames",
      "+test=ahb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sfc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stall_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
