{
  "top": "hht",
  "files": [
    "build/aging/src/rtl/hht_pkg.sv",
    "build/aging/src/rtl/hht_clock_gate.sv",
    "build/aging/src/rtl/hht_bank_ram.sv",
    "build/aging/src/rtl/hht_bank.sv",
    "build/aging/src/rtl/hht_stage_index.sv",
    "build/aging/src/rtl/hht_stage_arbiter.sv",
    "build/aging/src/rtl/hht_stage_clear.sv",
    "build/aging/src/rtl/hht_stage_config.sv",
    "build/aging/src/rtl/hht_stage.sv",
    "build/aging/src/rtl/hht_sync.sv",
    "build/aging/src/rtl/hht_reset_sync.sv",
    "build/aging/src/rtl/hht_ingress.sv",
    "build/aging/src/rtl/hht_export.sv",
    "build/aging/src/rtl/hht_reg_front.sv",
    "build/aging/src/rtl/hht_reg_core.sv",
    "build/aging/src/rtl/hht.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "hht_tb",
    "files": [
      "build/aging/src/tb/hht_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/aging/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=repeat",
      "+test=table_race",
      "+test=clear",
      "+test=core_reset",
      "+test=aging_timer",
      "+test=aging_reset",
      "+test=digest",
      "+test=overflow",
      "+test=reg_reset",
      "+test=keys"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/aging/src/model/hht_model.py",
  "macros": [
    "fakeregfile_128x64",
    "hht_stage"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hht/config.mk",
    "sdc": [
      "constraints/hht.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
