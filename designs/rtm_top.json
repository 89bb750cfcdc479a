{
  "top": "rtm_top",
  "files": [
    "rtl/rtm_clock_gate.sv",
    "rtl/rtm_sram_2p_128x64.sv",
    "rtl/rtm_sram_1p_256x64.sv",
    "rtl/rtm_sram_2p_64x64.sv",
    "rtl/rtm_mitq.sv",
    "rtl/rtm_lane.sv",
    "rtl/rtm_cfg.sv",
    "rtl/rtm_thermal.sv",
    "rtl/rtm_ref_timers.sv",
    "rtl/rtm_port_ctrl.sv",
    "rtl/rtm_token_client.sv",
    "rtl/rtm_sched.sv",
    "rtl/rtm_part.sv",
    "rtl/rtm_sync.sv",
    "rtl/rtm_reset_sync.sv",
    "rtl/rtm_clamp.sv",
    "rtl/rtm_pipe.sv",
    "rtl/rtm_cmd_reg.sv",
    "rtl/rtm_band.sv",
    "rtl/rtm_ring_station.sv",
    "rtl/rtm_station_core.sv",
    "rtl/rtm_sensor.sv",
    "rtl/rtm_powerseq.sv",
    "rtl/rtm_tokens.sv",
    "rtl/rtm_slice.sv",
    "rtl/rtm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtm_tb",
    "files": [
      "tb/rtm_tb.sv",
      "tb/rtm_model.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=power_cycle",
      "+test=power_timeout",
      "+test=tokens",
      "+test=stalls",
      "+test=queue",
      "+test=bypass",
      "+test=thermal",
      "+test=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rtm_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "rtm_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtm_top/config.mk",
    "sdc": [
      "constraints/rtm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_activations_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
