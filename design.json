{
  "top": "tsa",
  "files": [
    "rtl/tsa_sync.sv",
    "rtl/tsa_reset_sync.sv",
    "rtl/tsa_clock_gate.sv",
    "rtl/tsa_gated_register.sv",
    "rtl/tsa_coef_copy.sv",
    "rtl/tsa_square.sv",
    "rtl/tsa_dot.sv",
    "rtl/tsa_add_pair.sv",
    "rtl/tsa_sram_256x64.sv",
    "rtl/tsa_sram_256x32.sv",
    "rtl/tsa_capture.sv",
    "rtl/tsa_config.sv",
    "rtl/tsa_corr.sv",
    "rtl/tsa_error.sv",
    "rtl/tsa_input.sv",
    "rtl/tsa_interp.sv",
    "rtl/tsa_mbist.sv",
    "rtl/tsa_packer.sv",
    "rtl/tsa_scheduler.sv",
    "rtl/tsa_tap.sv",
    "rtl/tsa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsa_tb",
    "files": [
      "tb/tsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=tracking",
      "+test=offsets",
      "+test=energy",
      "+test=config",
      "+test=reset_clk",
      "+test=mbist",
      "+test=bist_traffic",
      "+test=reset_tap",
      "+test=limits",
      "+test=catch_up"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tsa_func.sdc",
      "constraints/tsa_shift.sdc",
      "constraints/tsa_mbist.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
