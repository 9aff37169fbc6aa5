{
  "top": "merbabu_ske",
  "files": [
    "rtl/ske_async_fifo.sv",
    "rtl/ske_bank.sv",
    "rtl/ske_capture.sv",
    "rtl/ske_clock_gate.sv",
    "rtl/ske_clock_mux.sv",
    "rtl/ske_coefgen.sv",
    "rtl/ske_command.sv",
    "rtl/ske_imbalance.sv",
    "rtl/ske_imbalance_accumulator.sv",
    "rtl/ske_imbalance_correction.sv",
    "rtl/ske_lane.sv",
    "rtl/ske_packet.sv",
    "rtl/ske_refine.sv",
    "rtl/ske_reset.sv",
    "rtl/ske_restoring_divider.sv",
    "rtl/ske_sequencer.sv",
    "rtl/ske_sram_capture.sv",
    "rtl/ske_sram_reference.sv",
    "rtl/ske_sram_table.sv",
    "rtl/ske_sync.sv",
    "rtl/ske_window.sv",
    "rtl/merbabu_ske.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_mgmt",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "merbabu_ske_tb",
    "files": [
      "tb/merbabu_ske_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 11,
    "plusargs": [
      "+test=workload",
      "+test=memories",
      "+test=rst_smp",
      "+test=rst_mgmt",
      "+test=rst_both +seed=3",
      "+test=iq_skew",
      "+test=delay_edges",
      "+test=zero_power",
      "+test=lead_max",
      "+test=collisions",
      "+test=random_ready +seed=7",
      "+test=walk"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ske_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/merbabu_ske_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_coef_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}