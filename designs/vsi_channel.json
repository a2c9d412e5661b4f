{
  "top": "vsi_channel",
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
    "rtl/vsi_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vsi_channel_tb",
    "files": [
      "tb/vsi_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/channel.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vsi_channel/config.mk",
    "sdc": [
      "constraints/vsi_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "pair_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}