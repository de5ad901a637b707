{
  "top": "ltm",
  "files": [
    "rtl/ltm_icg.v",
    "rtl/ltm_icg_macro.v",
    "rtl/ltm_sync2.v",
    "rtl/ltm_reset_sync.v",
    "rtl/ltm_clock_mux.v",
    "rtl/ltm_clk_rst.v",
    "rtl/ltm_regs.v",
    "rtl/ltm_input.v",
    "rtl/ltm_mem_curve.v",
    "rtl/ltm_curve_mem.v",
    "rtl/ltm_apply.v",
    "rtl/ltm_mem_hist.v",
    "rtl/ltm_hist.v",
    "rtl/ltm_mem_grid.v",
    "rtl/ltm_zone_stats.v",
    "rtl/ltm_divider.v",
    "rtl/ltm_solver.v",
    "rtl/ltm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "ltm_tb",
    "files": [
      "tb/apb_requester.sv",
      "tb/light_source_monitor.sv",
      "tb/ltm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=shift",
      "+test=status",
      "+test=slew_rise",
      "+test=blank_pixels",
      "+test=curve_late"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ltm_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pixel_rate_gpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
