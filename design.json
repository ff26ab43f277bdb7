{
  "top": "pheasant_bru",
  "files": [
    "rtl/bru_sync.sv",
    "rtl/bru_clock_gate.sv",
    "rtl/bru_report_in.sv",
    "rtl/bru_age_select.sv",
    "rtl/bru_recovery.sv",
    "rtl/bru_dep_matrix.sv",
    "rtl/bru_allocator.sv",
    "rtl/bru_resolve.sv",
    "rtl/bru_queue_ports.sv",
    "rtl/bru_ckpt_bank.sv",
    "rtl/bru_flptr_store.sv",
    "rtl/bru_checkpoint.sv",
    "rtl/bru_csr.sv",
    "rtl/bru_csr_port.sv",
    "rtl/pheasant_bru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pheasant_bru_tb",
    "files": [
      "tb/pheasant_bru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=selection_take",
      "+test=wrong_path",
      "+test=younger_clear",
      "+test=replace",
      "+test=same_rob",
      "+test=core_reset",
      "+test=csr_core_reset",
      "+test=registers",
      "+test=clear_reuse",
      "+test=blind_request",
      "+test=reg_reset_short"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bru_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/pheasant_bru.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reports_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
