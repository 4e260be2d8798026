{
  "top": "ips",
  "files": [
    "rtl/ips.v",
    "rtl/ips_clock_gate.v",
    "rtl/ips_grant_arbiter.v",
    "rtl/ips_ingress.v",
    "rtl/ips_lane.v",
    "rtl/ips_lane_fifo.v",
    "rtl/ips_pipe.v",
    "rtl/ips_priority_encoder.v",
    "rtl/ips_sequencer.v",
    "rtl/ips_sequencer_fifo.v",
    "rtl/ips_sequencer_least.v",
    "rtl/ips_sequencer_output.v",
    "rtl/ips_sram_256x64.v",
    "rtl/ips_sync_cell.v",
    "rtl/ips_tod_sync.v",
    "rtl/ips_walker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853,
      "target_ns": 0.853
    },
    {
      "port": "tod_clk",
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
      "port": "tod_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ips_tb",
    "files": [
      "model/ips_reference_pkg.sv",
      "tb/ips_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backlog",
      "+test=latency",
      "+test=core_reset",
      "+test=tod_reset",
      "+test=ready_toggle",
      "+test=long_hold",
      "+test=one_lane",
      "+test=config",
      "+test=extremes",
      "+test=overtake",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ips_reference_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Area-Efficient Design of Scheduler for Routing Node of Network-on-Chip"
    ]
  }
}
