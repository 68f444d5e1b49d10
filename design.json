{
  "top": "ccr",
  "files": [
    "rtl/ccr_pkg.sv",
    "rtl/ccr_clock_gate.sv",
    "rtl/ccr_sram.sv",
    "rtl/ccr_reduce_lane.sv",
    "rtl/ccr_admit.sv",
    "rtl/ccr_bank.sv",
    "rtl/ccr_group_table.sv",
    "rtl/ccr_ingress.sv",
    "rtl/ccr_egress_pull_choice.sv",
    "rtl/ccr_egress.sv",
    "rtl/ccr_error.sv",
    "rtl/ccr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ccr_tb",
    "files": [
      "tb/ccr_tb_pkg.sv",
      "tb/ccr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_cases.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fp",
      "+test=hazard",
      "+test=reuse",
      "+test=table",
      "+test=errors",
      "+test=starve",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ccr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ccr_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Software-Controlled Fault Tolerance Techniques for Hardening the Pipelines of Graphics Processor Units"
    ]
  }
}
