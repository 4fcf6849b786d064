{
  "generated": "by scripts/grades.py from designs/grades.mk and designs/templates/ctr_part.json, grade 8533",
  "top": "ctr_part",
  "files": [
    "rtl/ctr_pkg.sv",
    "rtl/ctr_clock_gate.sv",
    "rtl/ctr_sram.sv",
    "rtl/ctr_mbist.sv",
    "rtl/ctr_part.sv",
    "rtl/ctr_part_bank.sv",
    "rtl/ctr_part_reduce.sv",
    "rtl/ctr_part_share.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ctr_tb",
    "files": [
      "rtl/ctr_bf16.sv",
      "rtl/ctr_bist_ctrl.sv",
      "rtl/ctr_boundary.sv",
      "rtl/ctr_combine.sv",
      "rtl/ctr_egress.sv",
      "rtl/ctr_hash.sv",
      "rtl/ctr_idle.sv",
      "rtl/ctr_ingress.sv",
      "rtl/ctr_linear.sv",
      "rtl/ctr_parser.sv",
      "rtl/ctr_regs.sv",
      "rtl/ctr_reset.sv",
      "rtl/ctr_sched.sv",
      "rtl/ctr_sync.sv",
      "rtl/ctr_tap.sv",
      "rtl/ctr_top.sv",
      "rtl/ctr_window.sv",
      "model/ctr_model_pkg.sv",
      "tb/ctr_tb_pkg.sv",
      "tb/ctr_tb_if.sv",
      "tb/ctr_tb_env.sv",
      "tb/ctr_tb_test.sv",
      "tb/ctr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=quarter",
      "+test=idle",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=config",
      "+test=backpressure",
      "+test=malformed",
      "+test=window",
      "+test=bist_fault +stuck_macro=u_part0*g_bank[5] +stuck_word=147 +stuck_bit=93 +address_fault_macro=g_bank[2] +address_fault_word=200 +address_fault_also=61"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ctr_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ctr_part_8533_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_candidate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
