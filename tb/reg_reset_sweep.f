rtl/polecat_pkg.sv
rtl/best_eight.sv
rtl/cand_merge.sv
rtl/cfg_bus.sv
rtl/chain_fitter.sv
rtl/chain_merge.sv
rtl/chain_sched.sv
rtl/chain_xbar.sv
rtl/chi2_engine.sv
rtl/clock_gate.sv
rtl/constant_register.sv
rtl/duplicate_filter.sv
rtl/event_counter.sv
rtl/momentum_unit.sv
rtl/polecat_mtp.sv
rtl/polecat_tile.sv
rtl/rank_unit.sv
rtl/record_queue.sv
rtl/reg_port.sv
rtl/reset_sync.sv
rtl/seg_ingress.sv
rtl/seg_store.sv
rtl/sync_2ff.sv
rtl/tile_regs.sv
rtl/top_regs.sv
tb/models/icg_cell.sv
tb/reg_reset_sweep_tb.sv
