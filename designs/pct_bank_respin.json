{
  "top": "pct_bank",
  "files": [
    "build/respin/src/rtl/bank/*.sv",
    "build/respin/src/rtl/common/pct_clock_gate.sv",
    "build/respin/src/rtl/common/pct_tie_low.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.000,
      "target_ns": 1.000
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "euphrates_pct_tb",
    "files": [
      "build/respin/src/rtl/common/*.sv",
      "build/respin/src/rtl/top/*.sv",
      "build/respin/src/tb/pct_tb_pkg.sv",
      "build/respin/src/tb/euphrates_pct_tb.sv"
    ],
    "inc": [
      "build/respin/src/tb"
    ],
    "instance": "dut.u_bank_0",
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=same_row",
      "+test=flowlet",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=status_regs",
      "+test=respin_tie",
      "+test=respin_status",
      "+test=respin_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pct_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pct_bank.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
