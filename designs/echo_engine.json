{
  "top": "echo_engine",
  "files": [
    "rtl/common/reset_sync.sv",
    "rtl/common/reset_root.sv",
    "rtl/common/clock_gate.sv",
    "rtl/channel/sample_input.sv",
    "rtl/channel/lookahead_filter.sv",
    "rtl/channel/baseline_tracker.sv",
    "rtl/channel/carry_save_tree.sv",
    "rtl/channel/matched_filter.sv",
    "rtl/channel/cfar_detector.sv",
    "rtl/channel/clip_timer.sv",
    "rtl/channel/walk_table_sram.sv",
    "rtl/channel/walk_corrector.sv",
    "rtl/channel/window_ring_sram.sv",
    "rtl/channel/window_capture.sv",
    "rtl/channel/record_builder.sv",
    "rtl/channel/channel_config.sv",
    "rtl/channel/bist_collar.sv",
    "rtl/channel/echo_channel.sv",
    "rtl/top/command_decoder.sv",
    "rtl/top/echo_merger.sv",
    "rtl/top/output_framer.sv",
    "rtl/top/window_reader.sv",
    "rtl/top/bist_controller.sv",
    "rtl/top/buffer_sram.sv",
    "rtl/top/buffer_fifo.sv",
    "rtl/top/channel_boundary.sv",
    "rtl/top/echo_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "echo_engine_tb",
    "files": [
      "tb/echo_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=config",
      "+test=table",
      "+test=windows",
      "+test=stall,overload,drain,drain_headers,drain_random,overload_drain",
      "+test=reset",
      "+test=short_reset",
      "+test=clipped",
      "+test=boundary",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/echo_model.py",
  "macros": [
    "echo_channel",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/echo_engine/config.tcl",
    "sdc": [
      "constraints/echo_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
