{
  "top": "wae",
  "files": [
    "rtl/wae.v",
    "rtl/wae_bank.v",
    "rtl/wae_clock_gate.v",
    "rtl/wae_ctrl.v",
    "rtl/wae_lane.v",
    "rtl/wae_lane_adder.v",
    "rtl/wae_lane_multiplier.v",
    "rtl/wae_lane_prefix.v",
    "rtl/wae_readout.v",
    "rtl/wae_recip_table.v",
    "rtl/wae_reset_sync.v",
    "rtl/wae_ring.v",
    "rtl/wae_sram_1024x64.v",
    "rtl/wae_sram_512x64.v",
    "rtl/wae_sync.v",
    "rtl/wae_tile.v",
    "rtl/wae_walk.v",
    "rtl/wae_xbar.v",
    "rtl/wae_xform.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wae_tb",
    "files": [
      "tb/wae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=synthetic",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_both",
      "+test=ring",
      "+test=field_end",
      "+test=mesh",
      "+test=order",
      "+test=slow_walk",
      "+test=extremes",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wae_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
