{
  "top": "pollack_cfr",
  "files": [
    "build/eco2/src/rtl/carrier_channel.v",
    "build/eco2/src/rtl/carrier_gain.v",
    "build/eco2/src/rtl/carrier_sum.v",
    "build/eco2/src/rtl/clock_gate.v",
    "build/eco2/src/rtl/complex_mixer.v",
    "build/eco2/src/rtl/control_registers.v",
    "build/eco2/src/rtl/crest_reducer.v",
    "build/eco2/src/rtl/delay_line_control.v",
    "build/eco2/src/rtl/frame_counter.v",
    "build/eco2/src/rtl/memory_bist.v",
    "build/eco2/src/rtl/output_register.v",
    "build/eco2/src/rtl/peak_search.v",
    "build/eco2/src/rtl/pipelined_multiplier.v",
    "build/eco2/src/rtl/pollack_cfr.v",
    "build/eco2/src/rtl/pulse_shaper.v",
    "build/eco2/src/rtl/register_access.v",
    "build/eco2/src/rtl/register_front_end.v",
    "build/eco2/src/rtl/register_port.v",
    "build/eco2/src/rtl/reset_pipeline.v",
    "build/eco2/src/rtl/revision_straps.v",
    "build/eco2/src/rtl/sample_scaler.v",
    "build/eco2/src/rtl/slot_table.v",
    "build/eco2/src/rtl/sram_256x16.v",
    "build/eco2/src/rtl/sram_256x32.v",
    "build/eco2/src/rtl/sram_256x64.v",
    "build/eco2/src/rtl/symbol_input.v",
    "build/eco2/src/rtl/symbol_mapper.v",
    "build/eco2/src/rtl/sync_2ff.v",
    "build/eco2/src/rtl/table_access.v",
    "build/eco2/src/rtl/window_products.v",
    "build/eco2/src/rtl/window_sweep.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.993,
      "target_ns": 6.993
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pollack_cfr_tb",
    "files": [
      "tb/pollack_cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=two_gmsk",
      "+test=latency",
      "+test=peaks",
      "+test=clip_off",
      "+test=tables",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_regport",
      "+test=symbols"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pollack_cfr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pollack_cfr.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
