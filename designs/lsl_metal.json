{
  "top": "lsl",
  "files": [
    "build/metal/src/rtl/lsl_clock_gate.v",
    "build/metal/src/rtl/lsl_divider.v",
    "build/metal/src/rtl/lsl_edge.v",
    "build/metal/src/rtl/lsl_feather.v",
    "build/metal/src/rtl/lsl_fifo.v",
    "build/metal/src/rtl/lsl_flatten.v",
    "build/metal/src/rtl/lsl_front.v",
    "build/metal/src/rtl/lsl_gain.v",
    "build/metal/src/rtl/lsl_gain_fill.v",
    "build/metal/src/rtl/lsl_label_decide.v",
    "build/metal/src/rtl/lsl_label_flags.v",
    "build/metal/src/rtl/lsl_labeler.v",
    "build/metal/src/rtl/lsl_luma.v",
    "build/metal/src/rtl/lsl_map_ahead.v",
    "build/metal/src/rtl/lsl_map_comp.v",
    "build/metal/src/rtl/lsl_map_in.v",
    "build/metal/src/rtl/lsl_map_order.v",
    "build/metal/src/rtl/lsl_map_out.v",
    "build/metal/src/rtl/lsl_merge_queue.v",
    "build/metal/src/rtl/lsl_reg_counter.v",
    "build/metal/src/rtl/lsl_reg_port.v",
    "build/metal/src/rtl/lsl_regs.v",
    "build/metal/src/rtl/lsl_reset_sync.v",
    "build/metal/src/rtl/lsl_resolver.v",
    "build/metal/src/rtl/lsl_rf_128x64.v",
    "build/metal/src/rtl/lsl_scale.v",
    "build/metal/src/rtl/lsl_sobel.v",
    "build/metal/src/rtl/lsl_sram_256x128.v",
    "build/metal/src/rtl/lsl_sram_256x64.v",
    "build/metal/src/rtl/lsl_sram_64x28.v",
    "build/metal/src/rtl/lsl_stats.v",
    "build/metal/src/rtl/lsl_sync.v",
    "build/metal/src/rtl/lsl_timing.v",
    "build/metal/src/rtl/lsl.v"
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
      "build/metal/src/tb/macros/fakeram_256x128.v",
      "build/metal/src/tb/macros/fakeram_256x64.v",
      "build/metal/src/tb/macros/fakeram7_64x28.v",
      "build/metal/src/tb/macros/fakeregfile_128x64.v",
      "build/metal/src/tb/lsl_tb.sv",
      "build/metal/src/tb/lsl_stream_faults.sv",
      "build/metal/src/tb/lsl_bench.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/metal/src/tests/cases",
      "+test=wide +cases=build/metal/src/tests/cases",
      "+test=labels +cases=build/metal/src/tests/cases",
      "+test=gaps +cases=build/metal/src/tests/cases",
      "+test=logos +cases=build/metal/src/tests/cases",
      "+test=vblank +cases=build/metal/src/tests/cases",
      "+test=resets +cases=build/metal/src/tests/cases",
      "+test=persist +cases=build/metal/src/tests/cases",
      "+test=regport +cases=build/metal/src/tests/cases",
      "+test=streams +cases=build/metal/src/tests/cases",
      "+test=phases +cases=build/metal/src/tests/cases",
      "+test=startup +cases=build/metal/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/lsl_model.py",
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
