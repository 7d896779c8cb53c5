{
  "top": "latency_monitor",
  "files": [
    "rtl/latency_monitor_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/stage_bucket_check.sv",
    "rtl/stage_bucket_match.sv",
    "rtl/stage_late_select.sv",
    "rtl/stage_latency_order.sv",
    "rtl/stage_latency_reduce.sv",
    "rtl/stage_valid_array.sv",
    "rtl/table_stage.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/reset_stage.sv",
    "rtl/event_counter.sv",
    "rtl/config_registers.sv",
    "rtl/event_input.sv",
    "rtl/flow_state.sv",
    "rtl/event_queue.sv",
    "rtl/bucket_hash.sv",
    "rtl/probe_issue.sv",
    "rtl/insert_priority.sv",
    "rtl/collector.sv",
    "rtl/ready_select.sv",
    "rtl/sample_fifo.sv",
    "rtl/latency_monitor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "latency_monitor_tb",
    "files": [
      "model/latency_monitor_model.sv",
      "tb/latency_monitor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=pipeline",
      "+test=window",
      "+test=ageing",
      "+test=config",
      "+test=overflow",
      "+test=backpressure +seed=3",
      "+test=reset +seed=4",
      "+test=random +seed=5",
      "+test=random_ageing +seed=6",
      "+test=reserved +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/latency_monitor_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "table_stage"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/latency_monitor/config.mk",
    "sdc": [
      "constraints/latency_monitor.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
