{
  "top": "pct_bank_s256",
  "files": [
    "rtl/bank_s256/pct_bank_s256.sv",
    "rtl/bank_s256/pct_bank_data_ram.sv",
    "rtl/bank_s256/pct_bank_tag_ram.sv",
    "rtl/bank/pct_bank_flowlet.sv",
    "rtl/bank/pct_bank_flowlet_ram.sv",
    "rtl/bank/pct_bank_issue.sv",
    "rtl/bank/pct_bank_min_node.sv",
    "rtl/bank/pct_bank_min_tree.sv",
    "rtl/bank/pct_bank_pipe.sv",
    "rtl/bank/pct_bank_queue.sv",
    "rtl/bank/pct_bank_record_update.sv",
    "rtl/bank/pct_bank_replace.sv",
    "rtl/bank/pct_bank_scorer.sv",
    "rtl/bank/pct_bank_status.sv",
    "rtl/bank/pct_bank_way_pair.sv",
    "rtl/common/pct_clock_gate.sv",
    "rtl/common/pct_tie_low.sv"
  ],
  "inc": [
    "rtl/bank"
  ],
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
      "rtl/common/pct_clock_gate.sv",
      "rtl/common/pct_reset_sync.sv",
      "rtl/common/pct_sync2.sv",
      "rtl/common/pct_tie_low.sv",
      "rtl/top_s256/euphrates_pct_s256.sv",
      "rtl/top/pct_ack_ingress.sv",
      "rtl/top/pct_config.sv",
      "rtl/top/pct_dispatch.sv",
      "rtl/top/pct_egress.sv",
      "rtl/top/pct_hash.sv",
      "rtl/top/pct_ingress_queue.sv",
      "rtl/top/pct_lkp_ingress.sv",
      "rtl/top/pct_reg_handshake.sv",
      "rtl/top/pct_reg_port.sv",
      "rtl/top/pct_reset_pipeline.sv",
      "rtl/top/pct_response_queue.sv",
      "rtl/top/pct_time_base.sv",
      "build/tb_s256/pct_tb_pkg.sv",
      "build/tb_s256/euphrates_pct_tb.sv"
    ],
    "inc": [
      "rtl/top"
    ],
    "instance": "dut.u_bank_0",
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=same_row",
      "+test=flowlet",
      "+test=replacement",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=status_regs",
      "+test=backpressure +seed=2",
      "+test=config +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pct_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pct_bank_s256.sdc"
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
