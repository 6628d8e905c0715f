{
  "top": "are",
  "files": [
    "rtl/are_pkg.sv",
    "rtl/are_sync.sv",
    "rtl/are_reset_sync.sv",
    "rtl/are_clock_gate.sv",
    "rtl/are_sram.sv",
    "rtl/are_fadd.sv",
    "rtl/are_ingress.sv",
    "rtl/are_tracker.sv",
    "rtl/are_issue.sv",
    "rtl/are_bank.sv",
    "rtl/are_side.sv",
    "rtl/are_adder.sv",
    "rtl/are_egress.sv",
    "rtl/are_regs.sv",
    "rtl/are_ahb.sv",
    "rtl/are_cdc.sv",
    "rtl/are.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "are_tb",
    "files": [
      "tb/are_tb_if.sv",
      "tb/are_tb_pkg.sv",
      "tb/are_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fadd_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_random",
      "+test=single",
      "+test=latency",
      "+test=mixed",
      "+test=errors",
      "+test=ahb",
      "+test=resets",
      "+test=fpspecial",
      "+test=disable",
      "+test=issueorder",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/are_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/are_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_allreduce",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
