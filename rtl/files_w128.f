rtl/sac_pkg.sv
rtl/sac_clock_gate.sv
rtl/sac_sync.sv
rtl/sac_reset_sync.sv
rtl/w128/sac_sram_256x128.sv
rtl/w128/sac_bank_memory.sv
rtl/sac_config_sync.sv
rtl/sac_counter_sync.sv
rtl/sac_apb_regs.sv
rtl/sac_ingress.sv
rtl/sac_occupancy.sv
rtl/sac_policy.sv
rtl/sac_pending_bank.sv
rtl/sac_drain_arbiter.sv
rtl/sac_tracker.sv
rtl/sac_verdict.sv
rtl/sac_mesh_out.sv
rtl/sac.sv
