{
  "top": "lsl",
  "files": [
    "rtl/lsl_clock_gate.v",
    "rtl/lsl_divider.v",
    "rtl/lsl_edge.v",
    "rtl/lsl_feather.v",
    "rtl/lsl_fifo.v",
    "rtl/lsl_flatten.v",
    "rtl/lsl_front.v",
    "rtl/lsl_gain.v",
    "rtl/lsl_gain_fill.v",
    "rtl/lsl_label_decide.v",
    "rtl/lsl_label_flags.v",
    "rtl/lsl_labeler.v",
    "rtl/lsl_luma.v",
    "rtl/lsl_map_ahead.v",
    "rtl/lsl_map_comp.v",
    "rtl/lsl_map_in.v",
    "rtl/lsl_map_order.v",
    "rtl/lsl_map_out.v",
    "rtl/lsl_merge_queue.v",
    "rtl/lsl_reg_counter.v",
    "rtl/lsl_reg_port.v",
    "rtl/lsl_regs.v",
    "rtl/lsl_reset_sync.v",
    "rtl/lsl_resolver.v",
    "rtl/lsl_rf_128x64.v",
    "rtl/lsl_scale.v",
    "rtl/lsl_sobel.v",
    "rtl/lsl_sram_256x128.v",
    "rtl/lsl_sram_256x64.v",
    "rtl/lsl_sram_64x28.v",
    "rtl/lsl_stats.v",
    "rtl/lsl_sync.v",
    "rtl/lsl_timing.v",
    "rtl/lsl.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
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
    "config": "flow/fast.mk",
    "sdc": [
      "constraints/lsl_fast_func.sdc"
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
