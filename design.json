{
  "top": "butterwort_mc",
  "files": [
    "rtl/butterwort_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/timing_counter.sv",
    "rtl/bank_state.sv",
    "rtl/bank_array.sv",
    "rtl/refresh.sv",
    "rtl/request_queue.sv",
    "rtl/row_scheduler.sv",
    "rtl/column_scheduler.sv",
    "rtl/write_queue.sv",
    "rtl/read_buffer.sv",
    "rtl/apb_registers.sv",
    "rtl/butterwort_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "butterwort_mc_tb",
    "files": [
      "model/butterwort_mc_model.sv",
      "tb/bench_util_pkg.sv",
      "tb/hbm3_model.sv",
      "tb/noc_agent.sv",
      "tb/butterwort_mc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collisions",
      "+test=queues",
      "+test=refresh",
      "+test=resets",
      "+test=transfer",
      "+test=together",
      "+test=turnaround",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/butterwort_mc_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/butterwort_mc_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}