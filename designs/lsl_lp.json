{
  "top": "lsl",
  "files": [
    "build/lp/src/rtl/lsl_clock_gate.v",
    "build/lp/src/rtl/lsl_divider.v",
    "build/lp/src/rtl/lsl_edge.v",
    "build/lp/src/rtl/lsl_feather.v",
    "build/lp/src/rtl/lsl_fifo.v",
    "build/lp/src/rtl/lsl_flatten.v",
    "build/lp/src/rtl/lsl_front.v",
    "build/lp/src/rtl/lsl_gain.v",
    "build/lp/src/rtl/lsl_gain_fill.v",
    "build/lp/src/rtl/lsl_label_decide.v",
    "build/lp/src/rtl/lsl_label_flags.v",
    "build/lp/src/rtl/lsl_labeler.v",
    "build/lp/src/rtl/lsl_luma.v",
    "build/lp/src/rtl/lsl_macro_clock_gate.v",
    "build/lp/src/rtl/lsl_map_ahead.v",
    "build/lp/src/rtl/lsl_map_comp.v",
    "build/lp/src/rtl/lsl_map_in.v",
    "build/lp/src/rtl/lsl_map_order.v",
    "build/lp/src/rtl/lsl_map_out.v",
    "build/lp/src/rtl/lsl_merge_queue.v",
    "build/lp/src/rtl/lsl_reg_counter.v",
    "build/lp/src/rtl/lsl_reg_port.v",
    "build/lp/src/rtl/lsl_regs.v",
    "build/lp/src/rtl/lsl_reset_sync.v",
    "build/lp/src/rtl/lsl_resolver.v",
    "build/lp/src/rtl/lsl_rf_128x64.v",
    "build/lp/src/rtl/lsl_scale.v",
    "build/lp/src/rtl/lsl_sobel.v",
    "build/lp/src/rtl/lsl_sram_256x128.v",
    "build/lp/src/rtl/lsl_sram_256x64.v",
    "build/lp/src/rtl/lsl_sram_64x28.v",
    "build/lp/src/rtl/lsl_stats.v",
    "build/lp/src/rtl/lsl_sync.v",
    "build/lp/src/rtl/lsl_timing.v",
    "build/lp/src/rtl/lsl.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsl_bench",
    "files": [
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeram7_64x28.v",
      "tb/macros/fakeregfile_128x64.v",
      "tb/lsl_tb.sv",
      "tb/lsl_stream_faults.sv",
      "tb/lsl_bench.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=wide",
      "+test=labels",
      "+test=gaps",
      "+test=logos",
      "+test=vblank",
      "+test=resets",
      "+test=persist",
      "+test=regport",
      "+test=streams",
      "+test=phases",
      "+test=recovery"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lp.mk",
    "sdc": [
      "constraints/lsl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
