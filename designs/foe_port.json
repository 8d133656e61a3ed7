{
  "top": "foe_port",
  "files": [
    "rtl/foe_port.v",
    "rtl/foe_preamble.v",
    "rtl/foe_despread.v",
    "rtl/foe_window_table.v",
    "rtl/foe_booth_encoder.v",
    "rtl/foe_booth_rows.v",
    "rtl/foe_carry_save_tree.v",
    "rtl/foe_segment.v",
    "rtl/foe_twiddle.v",
    "rtl/foe_twiddle_table.v",
    "rtl/foe_rotator.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "foe_tb",
    "files": [
      "rtl/foe_accumulate.v",
      "rtl/foe_acquire.v",
      "rtl/foe_bank_ram.v",
      "rtl/foe_burst_queue.v",
      "rtl/foe_burst_timer.v",
      "rtl/foe_capture_arbiter.v",
      "rtl/foe_clock_gate.v",
      "rtl/foe_clock_mux.v",
      "rtl/foe_cordic.v",
      "rtl/foe_core_reset.v",
      "rtl/foe_cross_fifo.v",
      "rtl/foe_extrapolate.v",
      "rtl/foe_flush.v",
      "rtl/foe_interpolate.v",
      "rtl/foe_issue.v",
      "rtl/foe_lane_arbiter.v",
      "rtl/foe_log2.v",
      "rtl/foe_mac_rx.v",
      "rtl/foe_mac_tx.v",
      "rtl/foe_magnitude.v",
      "rtl/foe_power.v",
      "rtl/foe_record_builder.v",
      "rtl/foe_refine.v",
      "rtl/foe_registers.v",
      "rtl/foe_reset_sync.v",
      "rtl/foe_rx_parser.v",
      "rtl/foe_scan_lane.v",
      "rtl/foe_sequencer.v",
      "rtl/foe_sync.v",
      "rtl/foe_top.v",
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
      "+test=workload"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/spec.rst",
  "model": "model/foe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/foe_port/config.mk",
    "sdc": [
      "constraints/foe_port.func.sdc"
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
