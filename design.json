{
  "top": "foe_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_mac",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "foe_tb",
    "files": [
      "tb/foe_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=reset_core +seed=1",
      "+test=reset_mac +seed=2",
      "+test=reset_both +seed=3",
      "+test=backpressure",
      "+test=sequencer",
      "+test=registers",
      "+test=abort",
      "+test=error_burst",
      "+test=sync_edge",
      "+test=queue_places"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/foe_model.py",
  "macros": [
    "fakeregfile_64x64",
    "foe_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/foe_top/config.mk",
    "sdc": [
      "constraints/foe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FBMC/OQAM equalization and phase noise compensation, Section IV (reference document of the carrier recovery)"
    ]
  }
}
