{
  "top": "yarraman_eq",
  "files": [
    "build/guard/src/rtl/eq_sram.sv",
    "build/guard/src/rtl/eq_clock_gate.sv",
    "build/guard/src/rtl/eq_sync.sv",
    "build/guard/src/rtl/eq_reset_sync.sv",
    "build/guard/src/rtl/eq_cmul_array.sv",
    "build/guard/src/rtl/eq_notch.sv",
    "build/guard/src/rtl/eq_ffe.sv",
    "build/guard/src/rtl/eq_dfe_slicer.sv",
    "build/guard/src/rtl/eq_coef_store.sv",
    "build/guard/src/rtl/eq_lane_ctrl.sv",
    "build/guard/src/rtl/eq_lane.sv",
    "build/guard/src/rtl/eq_regport.sv",
    "build/guard/src/rtl/eq_regctl.sv",
    "build/guard/src/rtl/yarraman_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.51,
      "target_ns": 6.51
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yarraman_eq_tb",
    "files": [
      "tb/yarraman_eq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=modulation",
      "+test=notch",
      "+test=registers +cases=tests/cases/guard",
      "+test=protocol",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=notch_track",
      "+test=notch_track_far",
      "+test=store_race",
      "+test=guard +cases=tests/cases/guard"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/yarraman_eq.func.sdc"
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
