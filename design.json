{
  "top": "cluster_timer",
  "files": [
    "rtl/ct_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/test_wrapper.sv",
    "rtl/hit_lane.sv",
    "rtl/window_control.sv",
    "rtl/seed_dispatcher.sv",
    "rtl/bank_crossbar.sv",
    "rtl/cluster_engine.sv",
    "rtl/cluster_output.sv",
    "rtl/ahb_slave.sv",
    "rtl/ahb_bridge.sv",
    "rtl/revision_bit.sv",
    "rtl/revision_field.sv",
    "rtl/control_registers.sv",
    "rtl/cluster_timer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "wrck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "wrstn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cluster_timer_tb",
    "files": ["tb/cluster_timer_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=races",
      "+test=swap",
      "+test=calibration",
      "+test=mbist",
      "+test=wrap",
      "+test=edges",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cluster_model.sv",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/cluster_timer.tcl", "sdc": ["constraints/cluster_timer_func.sdc"]},
  "goal": {"figure": "clusters_per_kcycle_per_engine", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Basics of SOC Testing", "Design-for-Testability Techniques for 3D ICs"]}
}
