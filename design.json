{
  "top": "bsd_top",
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
    "rtl/bsd_lane.sv",
    "rtl/bsd_sram.sv",
    "rtl/bsd_test_clk.sv",
    "rtl/bsd_merge.sv",
    "rtl/bsd_slot.sv",
    "rtl/bsd_table.sv",
    "rtl/bsd_retune.sv",
    "rtl/bsd_apb.sv",
    "rtl/bsd_cfg.sv",
    "rtl/bsd_rate_ctrl.sv",
    "rtl/bsd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_wide",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_narrow",
      "period_ns": 1.333333,
      "target_ns": 1.333333
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bsd_top_tb",
    "files": [
      "tb/bsd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=rate_switch +seed=3",
      "+test=apb",
      "+test=tables",
      "+test=dr2",
      "+test=resets",
      "+test=rv9",
      "+test=links",
      "+test=queue_hold",
      "+test=merge",
      "+test=threshold",
      "+test=narrow_pilots"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bsd_model.py",
  "macros": [
    "fakeram_256x64",
    "bsd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsd_top/config.mk",
    "sdc": [
      "flow/bsd_top/wide.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
