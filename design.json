{
  "top": "neuron_engine",
  "files": [
    "rtl/explog_constants_pkg.sv",
    "rtl/explog_unit.sv",
    "rtl/multiplier_32x16.sv",
    "rtl/xorshift64.sv",
    "rtl/neuron_lane.sv",
    "rtl/param_store.sv",
    "rtl/neuron_tile.sv",
    "rtl/clock_gate.sv",
    "rtl/axi_regs.sv",
    "rtl/clock_divider.sv",
    "rtl/collection.sv",
    "rtl/command_bridge.sv",
    "rtl/current_memory.sv",
    "rtl/dispatch.sv",
    "rtl/neuron_engine.sv",
    "rtl/param_loader.sv",
    "rtl/reset_sync.sv",
    "rtl/result_merge.sv",
    "rtl/row_accumulator.sv",
    "rtl/row_fifo.sv",
    "rtl/row_port.sv",
    "rtl/spike_queue.sv",
    "rtl/spine_register.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/state_memory.sv",
    "rtl/step_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "neuron_engine_tb",
    "files": [
      "tb/neuron_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=backpressure",
      "+test=tick_offsets",
      "+test=rows",
      "+test=params",
      "+test=window",
      "+test=review_cases",
      "+test=arithmetic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "neuron_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/neuron_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_round",
    "claimed": 20
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
