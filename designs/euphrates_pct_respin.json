{
  "top": "euphrates_pct",
  "files": [
    "build/respin/src/rtl/common/*.sv",
    "build/respin/src/rtl/bank/*.sv",
    "build/respin/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.000,
      "target_ns": 1.000
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "euphrates_pct_tb",
    "files": [
      "build/respin/src/tb/pct_tb_pkg.sv",
      "build/respin/src/tb/euphrates_pct_tb.sv"
    ],
    "inc": [
      "build/respin/src/tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=same_row",
      "+test=flowlet",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=status_regs",
      "+test=hol_latency",
      "+test=respin_tie",
      "+test=respin_status",
      "+test=respin_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pct_model.py",
  "macros": [
    "pct_bank",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/euphrates_pct.sdc"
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
