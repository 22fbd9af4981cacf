{
  "top": "agc_top",
  "files": [
    "rtl/agc_chain_pkg.sv",
    "rtl/agc_sync.sv",
    "rtl/agc_reset_sync.sv",
    "rtl/agc_clock_gate.sv",
    "rtl/agc_sram_2p_512x32.sv",
    "rtl/agc_sram_2p_512x16.sv",
    "rtl/agc_delay_line.sv",
    "rtl/agc_detector.sv",
    "rtl/agc_gain_mult.sv",
    "rtl/agc_step_ctrl.sv",
    "rtl/agc_carrier_loop.sv",
    "rtl/agc_chain_regs.sv",
    "rtl/agc_ring_node.sv",
    "rtl/agc_sram_1p_512x64.sv",
    "rtl/agc_event_log.sv",
    "rtl/agc_coordinator.sv",
    "rtl/agc_rssi.sv",
    "rtl/agc_top_regs.sv",
    "rtl/agc_chain.sv",
    "rtl/agc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sample_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "sample_rst_n",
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
    "top": "agc_top_tb",
    "files": [
      "model/agc_model_pkg.sv",
      "tb/agc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=sample_path",
      "+test=steps",
      "+test=linked",
      "+test=resets",
      "+test=ring",
      "+test=power",
      "+test=loops",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits",
      "+test=queue_slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/agc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "agc_chain"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/agc_top/config.mk",
    "sdc": [
      "constraints/agc_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
