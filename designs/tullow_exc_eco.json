{
  "top": "tullow_exc",
  "files": [
    "build/eco/dac_format/rtl/lib/tullow_clamp.v",
    "build/eco/dac_format/rtl/lib/tullow_clock_gate.v",
    "build/eco/dac_format/rtl/lib/tullow_reset_sync.v",
    "build/eco/dac_format/rtl/lib/tullow_sram_256x16.v",
    "build/eco/dac_format/rtl/lib/tullow_sram_256x32.v",
    "build/eco/dac_format/rtl/lib/tullow_sram_256x48.v",
    "build/eco/dac_format/rtl/lib/tullow_sync.v",
    "build/eco/dac_format/rtl/channel/tullow_audio_buffer.v",
    "build/eco/dac_format/rtl/channel/tullow_carry_save.v",
    "build/eco/dac_format/rtl/channel/tullow_channel.v",
    "build/eco/dac_format/rtl/channel/tullow_droop_coef.v",
    "build/eco/dac_format/rtl/channel/tullow_ingest.v",
    "build/eco/dac_format/rtl/channel/tullow_interp.v",
    "build/eco/dac_format/rtl/channel/tullow_interp_coef.v",
    "build/eco/dac_format/rtl/channel/tullow_lane_mult.v",
    "build/eco/dac_format/rtl/channel/tullow_limiter.v",
    "build/eco/dac_format/rtl/channel/tullow_multiplex.v",
    "build/eco/dac_format/rtl/channel/tullow_phase.v",
    "build/eco/dac_format/rtl/channel/tullow_prefix_add.v",
    "build/eco/dac_format/rtl/channel/tullow_rds.v",
    "build/eco/dac_format/rtl/channel/tullow_row_compress.v",
    "build/eco/dac_format/rtl/channel/tullow_sine_coef.v",
    "build/eco/dac_format/rtl/channel/tullow_sine_lane.v",
    "build/eco/dac_format/rtl/channel/tullow_tone_table.v",
    "build/eco/dac_format/rtl/top/tullow_apb_regs.v",
    "build/eco/dac_format/rtl/top/tullow_backoff.v",
    "build/eco/dac_format/rtl/top/tullow_copy_register.v",
    "build/eco/dac_format/rtl/top/tullow_dac_stage.v",
    "build/eco/dac_format/rtl/top/tullow_exc.v",
    "build/eco/dac_format/rtl/top/tullow_ingress.v",
    "build/eco/dac_format/rtl/top/tullow_sequencer.v",
    "build/eco/dac_format/rtl/top/tullow_shadow.v",
    "build/eco/dac_format/rtl/top/tullow_status_capture.v",
    "build/eco/dac_format/rtl/top/tullow_summer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tullow_tb",
    "files": [
      "build/eco/dac_format/tb/tullow_tb.sv"
    ],
    "inc": [
      "build/eco/dac_format/tb"
    ],
    "data": [
      "build/eco/dac_format/tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=dac_format",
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
    "tullow_channel",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/tullow_exc_func.sdc"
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
