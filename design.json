{
  "top": "pollack_cfr",
  "files": [
    "rtl/carrier_channel.v",
    "rtl/carrier_gain.v",
    "rtl/carrier_sum.v",
    "rtl/clock_gate.v",
    "rtl/complex_mixer.v",
    "rtl/control_registers.v",
    "rtl/crest_reducer.v",
    "rtl/delay_line_control.v",
    "rtl/frame_counter.v",
    "rtl/memory_bist.v",
    "rtl/output_register.v",
    "rtl/peak_search.v",
    "rtl/pipelined_multiplier.v",
    "rtl/pollack_cfr.v",
    "rtl/pulse_shaper.v",
    "rtl/register_access.v",
    "rtl/register_front_end.v",
    "rtl/register_port.v",
    "rtl/reset_pipeline.v",
    "rtl/revision_straps.v",
    "rtl/sample_scaler.v",
    "rtl/slot_table.v",
    "rtl/sram_256x16.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/symbol_input.v",
    "rtl/symbol_mapper.v",
    "rtl/sync_2ff.v",
    "rtl/table_access.v",
    "rtl/window_products.v",
    "rtl/window_sweep.v"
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
      "+test=workload +revision=4",
      "+test=idle +revision=4",
      "+test=two_gmsk +revision=4",
      "+test=latency +revision=4",
      "+test=peaks +revision=4",
      "+test=clip_off +revision=4",
      "+test=tables +revision=4",
      "+test=bist +revision=4",
      "+test=reset_core +revision=4",
      "+test=reset_regport +revision=4",
      "+test=symbols +revision=4",
      "+test=races +revision=4"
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
    "config": "flow/config_2v0.mk",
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
