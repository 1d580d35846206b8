{
  "top": "srad_top",
  "files": [
    "build/eco1/rtl/srad_pkg.sv",
    "build/eco1/rtl/srad_axis_in.sv",
    "build/eco1/rtl/srad_axis_out.sv",
    "build/eco1/rtl/srad_beat_plan.sv",
    "build/eco1/rtl/srad_cfg_sync.sv",
    "build/eco1/rtl/srad_clamp.sv",
    "build/eco1/rtl/srad_cond_ring.sv",
    "build/eco1/rtl/srad_cv.sv",
    "build/eco1/rtl/srad_div.sv",
    "build/eco1/rtl/srad_gather.sv",
    "build/eco1/rtl/srad_icg.sv",
    "build/eco1/rtl/srad_iter.sv",
    "build/eco1/rtl/srad_iter_ctrl.sv",
    "build/eco1/rtl/srad_link_rx.sv",
    "build/eco1/rtl/srad_link_tx.sv",
    "build/eco1/rtl/srad_plane_ring.sv",
    "build/eco1/rtl/srad_pwr_seq.sv",
    "build/eco1/rtl/srad_ring_node.sv",
    "build/eco1/rtl/srad_scan_gate.sv",
    "build/eco1/rtl/srad_sched.sv",
    "build/eco1/rtl/srad_sram_256x32.sv",
    "build/eco1/rtl/srad_sram_256x64.sv",
    "build/eco1/rtl/srad_stage_in.sv",
    "build/eco1/rtl/srad_stage_out.sv",
    "build/eco1/rtl/srad_stats.sv",
    "build/eco1/rtl/srad_sync.sv",
    "build/eco1/rtl/srad_top.sv",
    "build/eco1/rtl/srad_update.sv",
    "build/eco1/rtl/srad_window.sv",
    "build/eco1/rtl/srad_window_pass.sv"
  ],
  "inc": [],
  "defines": [
    "SRAD_LANES=2"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco1/tb/srad_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SRAD_LANES=2"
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
      "constraints/srad_top.func.sdc"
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
