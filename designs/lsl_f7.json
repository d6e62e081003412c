{
  "top": "lsl",
  "files": [
    "build/f7/src/rtl/lsl_clock_gate.v",
    "build/f7/src/rtl/lsl_divider.v",
    "build/f7/src/rtl/lsl_edge.v",
    "build/f7/src/rtl/lsl_feather.v",
    "build/f7/src/rtl/lsl_fifo.v",
    "build/f7/src/rtl/lsl_flatten.v",
    "build/f7/src/rtl/lsl_front.v",
    "build/f7/src/rtl/lsl_gain.v",
    "build/f7/src/rtl/lsl_gain_fill.v",
    "build/f7/src/rtl/lsl_label_decide.v",
    "build/f7/src/rtl/lsl_label_flags.v",
    "build/f7/src/rtl/lsl_labeler.v",
    "build/f7/src/rtl/lsl_luma.v",
    "build/f7/src/rtl/lsl_map_ahead.v",
    "build/f7/src/rtl/lsl_map_comp.v",
    "build/f7/src/rtl/lsl_map_in.v",
    "build/f7/src/rtl/lsl_map_order.v",
    "build/f7/src/rtl/lsl_map_out.v",
    "build/f7/src/rtl/lsl_merge_queue.v",
    "build/f7/src/rtl/lsl_reg_counter.v",
    "build/f7/src/rtl/lsl_reg_port.v",
    "build/f7/src/rtl/lsl_regs.v",
    "build/f7/src/rtl/lsl_reset_sync.v",
    "build/f7/src/rtl/lsl_resolver.v",
    "build/f7/src/rtl/lsl_rf_128x64.v",
    "build/f7/src/rtl/lsl_scale.v",
    "build/f7/src/rtl/lsl_sobel.v",
    "build/f7/src/rtl/lsl_sram_256x128.v",
    "build/f7/src/rtl/lsl_sram_256x64.v",
    "build/f7/src/rtl/lsl_sram_64x28.v",
    "build/f7/src/rtl/lsl_stats.v",
    "build/f7/src/rtl/lsl_sync.v",
    "build/f7/src/rtl/lsl_timing.v",
    "build/f7/src/rtl/lsl.v"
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
      "build/f7/src/tb/macros/fakeram_256x128.v",
      "build/f7/src/tb/macros/fakeram_256x64.v",
      "build/f7/src/tb/macros/fakeram7_64x28.v",
      "build/f7/src/tb/macros/fakeregfile_128x64.v",
      "build/f7/src/tb/lsl_tb.sv",
      "build/f7/src/tb/lsl_stream_faults.sv",
      "build/f7/src/tb/lsl_bench.sv"
    ],
    "inc": [],
    "data": [
      "build/f7/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=../../build/f7/src/tests/cases/workload",
      "+test=../../build/f7/src/tests/cases/wide",
      "+test=../../build/f7/src/tests/cases/labels",
      "+test=../../build/f7/src/tests/cases/gaps",
      "+test=../../build/f7/src/tests/cases/logos",
      "+test=../../build/f7/src/tests/cases/vblank",
      "+test=../../build/f7/src/tests/cases/resets",
      "+test=../../build/f7/src/tests/cases/persist",
      "+test=../../build/f7/src/tests/cases/regport",
      "+test=../../build/f7/src/tests/cases/streams",
      "+test=../../build/f7/src/tests/cases/phases",
      "+test=../../build/f7/src/tests/cases/recovery"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/f7/src/model/lsl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
