{
  "top": "hsdpcch",
  "files": [
    "rtl/hsdpcch.v",
    "rtl/hsdpcch_abs_sum.v",
    "rtl/hsdpcch_ack_codebook.v",
    "rtl/hsdpcch_ack_correlator.v",
    "rtl/hsdpcch_clock_gate.v",
    "rtl/hsdpcch_combine_scheduler.v",
    "rtl/hsdpcch_combiner_lane.v",
    "rtl/hsdpcch_config_live.v",
    "rtl/hsdpcch_config_ring.v",
    "rtl/hsdpcch_context_bank.v",
    "rtl/hsdpcch_cqi_basis.v",
    "rtl/hsdpcch_cqi_frame_map.v",
    "rtl/hsdpcch_decoder_slice.v",
    "rtl/hsdpcch_fht32.v",
    "rtl/hsdpcch_finger_writer.v",
    "rtl/hsdpcch_max_tree.v",
    "rtl/hsdpcch_prefix_or.v",
    "rtl/hsdpcch_reset_sync.v",
    "rtl/hsdpcch_result_output.v",
    "rtl/hsdpcch_rotating_arbiter.v",
    "rtl/hsdpcch_soft_hub.v",
    "rtl/hsdpcch_sram_256x32.v",
    "rtl/hsdpcch_sram_256x64.v",
    "rtl/hsdpcch_sram_bist.v",
    "rtl/hsdpcch_symbol_bank.v",
    "rtl/hsdpcch_sync2.v",
    "rtl/hsdpcch_threshold_unit.v",
    "rtl/hsdpcch_weight_bank.v",
    "rtl/hsdpcch_weight_writer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.51,
      "target_ns": 6.51
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "hsdpcch_tb",
    "files": [
      "model/hsdpcch_model.sv",
      "tb/hsdpcch_job.sv",
      "tb/hsdpcch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=backpressure",
      "+test=incomplete",
      "+test=collisions",
      "+test=config",
      "+test=bist",
      "+test=noise",
      "+test=boundary",
      "+test=marks",
      "+test=activation"
    ],
    "defines": {
      "HSDPCCH_NUM_SLICES": "4"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/hsdpcch_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hsdpcch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clear_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 25.212, Multiplexing and channel coding (FDD)"
    ]
  },
  "defines": {
    "HSDPCCH_NUM_SLICES": "4"
  }
}
