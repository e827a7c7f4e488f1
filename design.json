{
  "top": "sac",
  "files": [
    "rtl/sac_pkg.sv",
    "rtl/sac_clock_gate.sv",
    "rtl/sac_sync.sv",
    "rtl/sac_reset_sync.sv",
    "rtl/base/sac_sram_256x64.sv",
    "rtl/base/sac_bank_memory.sv",
    "rtl/sac_config_sync.sv",
    "rtl/sac_counter_sync.sv",
    "rtl/sac_apb_regs.sv",
    "rtl/sac_ingress.sv",
    "rtl/sac_occupancy.sv",
    "rtl/sac_policy.sv",
    "rtl/sac_pending_bank.sv",
    "rtl/sac_drain_arbiter.sv",
    "rtl/sac_tracker.sv",
    "rtl/sac_verdict.sv",
    "rtl/sac_mesh_out.sv",
    "rtl/sac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sac_tb",
    "files": [
      "model/sac_ref_model.sv",
      "tb/sac_bench_pkg.sv",
      "tb/sac_hn_model.sv",
      "tb/sac_ms_model.sv",
      "tb/sac_scoreboard.sv",
      "tb/sac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=notice",
      "+test=back_to_back",
      "+test=drain",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=full",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_skew",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sac_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sac_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}