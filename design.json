{
  "top": "yarraman_eq",
  "files": [
    "rtl/eq_sram.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_cmul_array.sv",
    "rtl/eq_notch.sv",
    "rtl/eq_ffe.sv",
    "rtl/eq_dfe_slicer.sv",
    "rtl/eq_coef_store.sv",
    "rtl/eq_lane_ctrl.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_regport.sv",
    "rtl/eq_regctl.sv",
    "rtl/yarraman_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.51, "target_ns": 6.51},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "yarraman_eq_tb",
    "files": ["tb/yarraman_eq_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=modulation",
      "+test=notch",
      "+test=registers",
      "+test=protocol",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=notch_track",
      "+test=notch_track_far",
      "+test=notch_standing",
      "+test=store_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eq_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/yarraman_eq.func.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
