{
  "top": "alwar_ssq",
  "files": [
    "rtl/ssq_sync.v",
    "rtl/ssq_reset_sync.v",
    "rtl/ssq_clock_gate.v",
    "rtl/ssq_hook_buf.v",
    "rtl/ssq_hook_reg.v",
    "rtl/ssq_sram_2p256x32.v",
    "rtl/ssq_sram_1p256x64.v",
    "rtl/ssq_token_queue.v",
    "rtl/ssq_lane.v",
    "rtl/ssq_xbar.v",
    "rtl/ssq_writeback.v",
    "rtl/ssq_exec_seq.v",
    "rtl/ssq_access_seq.v",
    "rtl/ssq_mem_arb.v",
    "rtl/ssq_axi_mgr.v",
    "rtl/ssq_regs.v",
    "rtl/ssq_ahb_if.v",
    "rtl/alwar_ssq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_alwar_ssq",
    "files": [
      "tb/ssq_ref_model.sv",
      "tb/ssq_bench_if.sv",
      "tb/ssq_bench_pkg.sv",
      "tb/ssq_axi_mem.sv",
      "tb/tb_alwar_ssq.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=branch",
      "+test=inplace",
      "+test=axi",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=limits",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=mc"
    ],
    "seconds": 5
  },
  "spec": "doc/plan.rst",
  "model": "tb/ssq_ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/alwar_ssq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Functionally Parallel Architecture for Array Processors"
    ]
  }
}
