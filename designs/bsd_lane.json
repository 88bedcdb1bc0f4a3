{
  "top": "bsd_lane",
  "files": [
    "rtl/bsd_pkg.sv",
    "rtl/bsd_clk_gate.sv",
    "rtl/bsd_clk_or.sv",
    "rtl/bsd_sync.sv",
    "rtl/bsd_reset_sync.sv",
    "rtl/bsd_clk_mux.sv",
    "rtl/bsd_probe_in.sv",
    "rtl/bsd_diff.sv",
    "rtl/bsd_corr.sv",
    "rtl/bsd_peak.sv",
    "rtl/bsd_pls_flag.sv",
    "rtl/bsd_frame_track.sv",
    "rtl/bsd_pilot_est.sv",
    "rtl/bsd_packer.sv",
    "rtl/bsd_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_wide", "period_ns": 0.888889, "target_ns": 0.888889},
    {"port": "clk_narrow", "period_ns": 1.333333, "target_ns": 1.333333},
    {"port": "tclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "bsd_lane_tb",
    "files": ["tb/bsd_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=sof_basic",
      "+test=mixed_hyp",
      "+test=period",
      "+test=noise_only",
      "+test=backpressure",
      "+test=overflow",
      "+test=reset",
      "+test=reset_random +seed=7",
      "+test=shift",
      "+test=restart",
      "+test=normal_pilots"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bsd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/bsd_lane/config.mk", "sdc": ["flow/bsd_lane/wide.sdc"]},
  "goal": {"figure": "bench_samples_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
