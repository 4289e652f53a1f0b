{
  "top": "prach_combiner",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_sram.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_fifo.sv",
    "rtl/section_parser.sv",
    "rtl/ru_table.sv",
    "rtl/occasion_table.sv",
    "rtl/sine_table.sv",
    "rtl/rotate_pipe.sv",
    "rtl/bank_align.sv",
    "rtl/bank_unit.sv",
    "rtl/accumulator.sv",
    "rtl/occasion_tracker.sv",
    "rtl/output_stage.sv",
    "rtl/passthrough.sv",
    "rtl/prach_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "rxa_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rxb_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rxa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_combiner_tb",
    "files": [
      "tb/combiner_model_pkg.sv",
      "tb/lane_engine.sv",
      "tb/axi_sink.sv",
      "tb/passthrough_check.sv",
      "tb/prach_combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=stalls +seed=7",
      "+test=deadline",
      "+test=framing",
      "+test=occasions",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=passthrough",
      "+test=reset_sweep",
      "+test=fast_engine",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_repetition",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
