{
  "top": "lsl",
  "files": [
    "build/fix/src/rtl/lsl_clock_gate.v",
    "build/fix/src/rtl/lsl_divider.v",
    "build/fix/src/rtl/lsl_edge.v",
    "build/fix/src/rtl/lsl_feather.v",
    "build/fix/src/rtl/lsl_fifo.v",
    "build/fix/src/rtl/lsl_flatten.v",
    "build/fix/src/rtl/lsl_front.v",
    "build/fix/src/rtl/lsl_gain.v",
    "build/fix/src/rtl/lsl_gain_fill.v",
    "build/fix/src/rtl/lsl_label_decide.v",
    "build/fix/src/rtl/lsl_label_flags.v",
    "build/fix/src/rtl/lsl_labeler.v",
    "build/fix/src/rtl/lsl_luma.v",
    "build/fix/src/rtl/lsl_map_ahead.v",
    "build/fix/src/rtl/lsl_map_comp.v",
    "build/fix/src/rtl/lsl_map_in.v",
    "build/fix/src/rtl/lsl_map_order.v",
    "build/fix/src/rtl/lsl_map_out.v",
    "build/fix/src/rtl/lsl_merge_queue.v",
    "build/fix/src/rtl/lsl_reg_counter.v",
    "build/fix/src/rtl/lsl_reg_port.v",
    "build/fix/src/rtl/lsl_regs.v",
    "build/fix/src/rtl/lsl_reset_sync.v",
    "build/fix/src/rtl/lsl_resolver.v",
    "build/fix/src/rtl/lsl_rf_128x64.v",
    "build/fix/src/rtl/lsl_scale.v",
    "build/fix/src/rtl/lsl_sobel.v",
    "build/fix/src/rtl/lsl_sram_256x128.v",
    "build/fix/src/rtl/lsl_sram_256x64.v",
    "build/fix/src/rtl/lsl_sram_64x28.v",
    "build/fix/src/rtl/lsl_stats.v",
    "build/fix/src/rtl/lsl_sync.v",
    "build/fix/src/rtl/lsl_timing.v",
    "build/fix/src/rtl/lsl.v"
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
      "build/fix/src/tb/macros/fakeram_256x128.v",
      "build/fix/src/tb/macros/fakeram_256x64.v",
      "build/fix/src/tb/macros/fakeram7_64x28.v",
      "build/fix/src/tb/macros/fakeregfile_128x64.v",
      "build/fix/src/tb/lsl_tb.sv",
      "build/fix/src/tb/lsl_stream_faults.sv",
      "build/fix/src/tb/lsl_bench.sv"
    ],
    "inc": [],
    "data": [
      "build/fix/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/fix/src/tests/cases",
      "+test=wide +cases=build/fix/src/tests/cases",
      "+test=labels +cases=build/fix/src/tests/cases",
      "+test=gaps +cases=build/fix/src/tests/cases",
      "+test=logos +cases=build/fix/src/tests/cases",
      "+test=vblank +cases=build/fix/src/tests/cases",
      "+test=resets +cases=build/fix/src/tests/cases",
      "+test=persist +cases=build/fix/src/tests/cases",
      "+test=regport +cases=build/fix/src/tests/cases",
      "+test=streams +cases=build/fix/src/tests/cases",
      "+test=border +cases=build/fix/src/tests/cases",
      "+test=recovery +cases=build/fix/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fix/src/model/lsl_model.py",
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
