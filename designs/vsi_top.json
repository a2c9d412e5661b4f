{
  "top": "vsi_top",
  "files": [
    "rtl/vsi_pkg.sv",
    "rtl/vsi_sram_64x64.sv",
    "rtl/vsi_sram_512x64.sv",
    "rtl/vsi_sram_1024x64.sv",
    "rtl/vsi_clock_gate.sv",
    "rtl/vsi_sync.sv",
    "rtl/vsi_reset_sync.sv",
    "rtl/chan_lanes.sv",
    "rtl/chan_cordic.sv",
    "rtl/chan_coefficient.sv",
    "rtl/chan_window.sv",
    "rtl/chan_rotation_memory.sv",
    "rtl/chan_sequencer.sv",
    "rtl/chan_project.sv",
    "rtl/chan_engine.sv",
    "rtl/chan_state_port.sv",
    "rtl/chan_ingest.sv",
    "rtl/chan_bandpass.sv",
    "rtl/chan_config.sv",
    "rtl/vsi_channel.sv",
    "rtl/vsi_sram_256x32.sv",
    "rtl/top_apb.sv",
    "rtl/top_bridge.sv",
    "rtl/top_registers.sv",
    "rtl/top_link_slice.sv",
    "rtl/top_link.sv",
    "rtl/top_clear.sv",
    "rtl/top_integrate.sv",
    "rtl/top_backproject.sv",
    "rtl/top_peaks.sv",
    "rtl/top_result_stream.sv",
    "rtl/vsi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vsi_top_tb",
    "files": [
      "tb/vsi_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=apb",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=alignment"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "vsi_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vsi_top/config.mk",
    "sdc": [
      "constraints/vsi_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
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