{
  "top": "geranium_jd",
  "files": [
    "rtl/jd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/bank_crossbar.sv",
    "rtl/rsqrt_seed.sv",
    "rtl/rsqrt_unit.sv",
    "rtl/cmac_lane.sv",
    "rtl/solver_sequencer.sv",
    "rtl/solver_broadcast.sv",
    "rtl/solver_write_path.sv",
    "rtl/solver_core.sv",
    "rtl/sign_correlator.sv",
    "rtl/midamble_estimator.sv",
    "rtl/response_builder.sv",
    "rtl/slot_writer.sv",
    "rtl/symbol_output.sv",
    "rtl/register_file.sv",
    "rtl/apb_bridge.sv",
    "rtl/wake_control.sv",
    "rtl/geranium_jd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "geranium_jd_tb",
    "files": [
      "tb/geranium_jd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=backtoback +seed=3",
      "+test=pivot",
      "+test=single",
      "+test=framing",
      "+test=core_reset +seed=4",
      "+test=apb_reset +seed=5",
      "+test=both_resets +seed=1",
      "+test=neighbor",
      "+test=midamble",
      "+test=saturate +seed=6",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
