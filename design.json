{
  "top": "kdp_top",
  "files": [
    "rtl/kdp_clock_gate.v",
    "rtl/kdp_tile_coef.v",
    "rtl/kdp_tile_booth.v",
    "rtl/kdp_tile_compressor.v",
    "rtl/kdp_tile_product_sum.v",
    "rtl/kdp_tile_matrix.v",
    "rtl/kdp_tile_fir.v",
    "rtl/kdp_tile.v",
    "rtl/kdp_sync_cell.v",
    "rtl/kdp_reset_sync.v",
    "rtl/kdp_sram_2p256x32.v",
    "rtl/kdp_sram_1p256x32.v",
    "rtl/kdp_stream_rx.v",
    "rtl/kdp_pipe_ctrl.v",
    "rtl/kdp_turn_delay.v",
    "rtl/kdp_bcast.v",
    "rtl/kdp_coef_feeder.v",
    "rtl/kdp_collector.v",
    "rtl/kdp_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kdp_tb",
    "files": [
      "model/kdp_model.sv",
      "tb/kdp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=holds",
      "+test=config",
      "+test=feedback",
      "+test=reset",
      "+test=random",
      "+test=segment_flow",
      "+test=segment_hold",
      "+test=segment_burst",
      "+test=segment_reset",
      "+test=segment_feedback",
      "+test=segment_masks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kdp_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "kdp_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kdp_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
