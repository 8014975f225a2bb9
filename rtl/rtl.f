rtl/rcu_pkg.sv
rtl/rcu_sync.sv
rtl/rcu_reset_sync.sv
rtl/rcu_clock_gate.sv
rtl/rcu_collar.sv
rtl/rcu_sram_2p_128x64.sv
rtl/rcu_sram_2p_64x64.sv
rtl/rcu_sram_1p_256x128.sv
rtl/rcu_ingest.sv
rtl/rcu_slack.sv
rtl/rcu_compare.sv
rtl/rcu_verdict.sv
rtl/rcu_ckpt_queue.sv
rtl/rcu_checkpoint.sv
rtl/rcu_undo_log.sv
rtl/rcu_recovery.sv
rtl/rcu_ras.sv
rtl/rcu_regs.sv
rtl/rcu_ahb.sv
rtl/rcu_mbist.sv
rtl/vidalia_rcu.sv
