{
  "top": "tullow_channel",
  "files": [
    "rtl/lib/tullow_sram_256x16.v",
    "rtl/lib/tullow_sram_256x32.v",
    "rtl/lib/tullow_sram_256x48.v",
    "rtl/channel/tullow_audio_buffer.v",
    "rtl/channel/tullow_carry_save.v",
    "rtl/channel/tullow_channel.v",
    "rtl/channel/tullow_droop_coef.v",
    "rtl/channel/tullow_ingest.v",
    "rtl/channel/tullow_interp.v",
    "rtl/channel/tullow_interp_coef.v",
    "rtl/channel/tullow_lane_mult.v",
    "rtl/channel/tullow_limiter.v",
    "rtl/channel/tullow_multiplex.v",
    "rtl/channel/tullow_phase.v",
    "rtl/channel/tullow_prefix_add.v",
    "rtl/channel/tullow_rds.v",
    "rtl/channel/tullow_row_compress.v",
    "rtl/channel/tullow_sine_coef.v",
    "rtl/channel/tullow_sine_lane.v",
    "rtl/channel/tullow_tone_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tullow_tb",
    "files": [
      "rtl/lib/tullow_clamp.v",
      "rtl/lib/tullow_clock_gate.v",
      "rtl/lib/tullow_reset_sync.v",
      "rtl/lib/tullow_sync.v",
      "rtl/top/tullow_apb_regs.v",
      "rtl/top/tullow_backoff.v",
      "rtl/top/tullow_copy_register.v",
      "rtl/top/tullow_dac_stage.v",
      "rtl/top/tullow_exc.v",
      "rtl/top/tullow_ingress.v",
      "rtl/top/tullow_sequencer.v",
      "rtl/top/tullow_shadow.v",
      "rtl/top/tullow_status_capture.v",
      "rtl/top/tullow_summer.v",
      "tb/tullow_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=apb",
      "+test=buffers",
      "+test=standby",
      "+test=power_fault",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=backoff",
      "+test=pilot_cycle",
      "+test=requests",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tullow_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/tullow_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Wang, Lou, Tsai and Shih, 74-dBc SFDR 71-MHz Four-Stage Pipeline ROM-Less DDFS Using Factorized Second-Order Parabolic Equations"
    ]
  }
}
