{
  "top": "hdr_merge",
  "files": [
    "rtl/hdr_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/line_buffer.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/row_sequencer.sv",
    "rtl/merge_lane.sv",
    "rtl/weight_filter.sv",
    "rtl/ratio_fetch.sv",
    "rtl/ratio_fitter.sv",
    "rtl/ratio_solver.sv",
    "rtl/hdr_merge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hdr_merge_tb",
    "files": [
      "tb/ahb_checker.sv",
      "tb/hdr_merge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=blanking",
      "+test=reset_pix",
      "+test=reset_fabric",
      "+test=order",
      "+test=led",
      "+test=fit",
      "+test=solver",
      "+test=config",
      "+test=geometry",
      "+test=dark",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hdr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hdr_merge.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
