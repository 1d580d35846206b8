{
  "top": "srad_top",
  "files": [
    "rtl/srad_pkg.sv",
    "rtl/srad_axis_in.sv",
    "rtl/srad_axis_out.sv",
    "rtl/srad_beat_plan.sv",
    "rtl/srad_cfg_sync.sv",
    "rtl/srad_clamp.sv",
    "rtl/srad_cond_ring.sv",
    "rtl/srad_cv.sv",
    "rtl/srad_div.sv",
    "rtl/srad_gather.sv",
    "rtl/srad_icg.sv",
    "rtl/srad_iter.sv",
    "rtl/srad_iter_ctrl.sv",
    "rtl/srad_link_rx.sv",
    "rtl/srad_link_tx.sv",
    "rtl/srad_plane_ring.sv",
    "rtl/srad_pwr_seq.sv",
    "build/eco2/rtl/srad_ring_node.sv",
    "rtl/srad_scan_gate.sv",
    "rtl/srad_sched.sv",
    "rtl/srad_sram_256x32.sv",
    "rtl/srad_sram_256x64.sv",
    "rtl/srad_stage_in.sv",
    "rtl/srad_stage_out.sv",
    "rtl/srad_stats.sv",
    "rtl/srad_sync.sv",
    "rtl/srad_top.sv",
    "rtl/srad_update.sv",
    "rtl/srad_window.sv",
    "rtl/srad_window_pass.sv"
  ],
  "inc": [],
  "defines": [
    "SRAD_LANES=2",
    "SRAD_GRADE=1"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "srad_tb",
    "files": [
      "build/eco2/tb/srad_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SRAD_LANES=2",
      "SRAD_GRADE=1"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=handover",
      "+test=volumes",
      "+test=powerdown",
      "+test=commit",
      "+test=frame",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both +seed=3",
      "+test=single",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srad_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "srad_iter"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/srad_top_x2_fast.func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_rate_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
