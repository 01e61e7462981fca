{
  "top": "hht",
  "files": [
    "rtl/hht_pkg.sv",
    "rtl/hht_clock_gate.sv",
    "rtl/hht_bank_ram.sv",
    "rtl/hht_bank.sv",
    "rtl/hht_stage_index.sv",
    "rtl/hht_stage_arbiter.sv",
    "rtl/hht_stage_clear.sv",
    "rtl/hht_stage_config.sv",
    "rtl/hht_stage.sv",
    "rtl/hht_sync.sv",
    "rtl/hht_reset_sync.sv",
    "rtl/hht_ingress.sv",
    "rtl/hht_export.sv",
    "rtl/hht_reg_front.sv",
    "rtl/hht_reg_core.sv",
    "rtl/hht.sv"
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
      "tb/hht_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=repeat",
      "+test=digest",
      "+test=overflow",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=clear",
      "+test=table_race",
      "+test=keys",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hht_model.py",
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
