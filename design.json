{
  "top": "vidalia_rcu",
  "files": [
    "rtl/rcu_pkg.sv",
    "rtl/rcu_sync.sv",
    "rtl/rcu_reset_sync.sv",
    "rtl/rcu_clock_gate.sv",
    "rtl/rcu_collar.sv",
    "rtl/rcu_sram_2p_128x64.sv",
    "rtl/rcu_sram_2p_64x64.sv",
    "rtl/rcu_sram_1p_256x128.sv",
    "rtl/rcu_ingest.sv",
    "rtl/rcu_slack.sv",
    "rtl/rcu_compare.sv",
    "rtl/rcu_verdict.sv",
    "rtl/rcu_ckpt_queue.sv",
    "rtl/rcu_checkpoint.sv",
    "rtl/rcu_undo_log.sv",
    "rtl/rcu_recovery.sv",
    "rtl/rcu_ras.sv",
    "rtl/rcu_regs.sv",
    "rtl/rcu_ahb.sv",
    "rtl/rcu_mbist.sv",
    "rtl/vidalia_rcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vidalia_rcu_tb",
    "files": [
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/macros/fakeregfile_64x64.sv",
      "rtl/macros/fakeram_256x128.sv",
      "model/rcu_model.sv",
      "tb/rcu_tb_pkg.sv",
      "tb/rcu_tb_watchdog.sv",
      "tb/vidalia_rcu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=checkpoint",
      "+test=mismatch,start_mismatch",
      "+test=limits,abandon_replay",
      "+test=resets",
      "+test=ahb,ras_burst",
      "+test=mbist",
      "+test=recovery,abandon_drained",
      "+test=protocol",
      "+test=mbist_fault +sram_stuck=u_slack_ba.g_lane[3].u_sram_hi",
      "+test=mbist_fault +sram_stuck=u_checkpoint.g_bank[6].u_sram",
      "+test=mbist_fault +sram_stuck=u_sram +sram_stuck_value=0 +sram_stuck_row=0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rcu_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vidalia_rcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_verify_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Detailed Design and Evaluation of Redundant Multithreading Alternatives"
    ]
  }
}
