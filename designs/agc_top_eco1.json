{
  "top": "agc_top",
  "files": [
    "build/eco1/src/rtl/agc_chain_pkg.sv",
    "build/eco1/src/rtl/agc_sync.sv",
    "build/eco1/src/rtl/agc_reset_sync.sv",
    "build/eco1/src/rtl/agc_clock_gate.sv",
    "build/eco1/src/rtl/agc_sram_2p_512x32.sv",
    "build/eco1/src/rtl/agc_sram_2p_512x16.sv",
    "build/eco1/src/rtl/agc_delay_line.sv",
    "build/eco1/src/rtl/agc_detector.sv",
    "build/eco1/src/rtl/agc_gain_mult.sv",
    "build/eco1/src/rtl/agc_step_ctrl.sv",
    "build/eco1/src/rtl/agc_carrier_loop.sv",
    "build/eco1/src/rtl/agc_chain_regs.sv",
    "build/eco1/src/rtl/agc_ring_node.sv",
    "build/eco1/src/rtl/agc_sram_1p_512x64.sv",
    "build/eco1/src/rtl/agc_event_log.sv",
    "build/eco1/src/rtl/agc_coordinator.sv",
    "build/eco1/src/rtl/agc_rssi.sv",
    "build/eco1/src/rtl/agc_top_regs.sv",
    "build/eco1/src/rtl/agc_chain.sv",
    "build/eco1/src/rtl/agc_top.sv"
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
      "build/eco1/src/model/agc_model_pkg.sv",
      "build/eco1/src/tb/agc_top_tb.sv"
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
  "model": "build/eco1/src/model/agc_model_pkg.sv",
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
