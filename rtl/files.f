rtl/dpd_accumulator.v
rtl/dpd_apb_bridge.v
rtl/dpd_basis.v
rtl/dpd_capture.v
rtl/dpd_clock_gate.v
rtl/dpd_coef_bank.v
rtl/dpd_cordic_cell.v
rtl/dpd_corr_booth_encoder.v
rtl/dpd_corr_error.v
rtl/dpd_corr_multiplier.v
rtl/dpd_correlator.v
rtl/dpd_divider.v
rtl/dpd_forward.v
rtl/dpd_regs.v
rtl/dpd_reset_sync.v
rtl/dpd_sequencer.v
rtl/dpd_solver.v
rtl/dpd_solver_normalize.v
rtl/dpd_solver_pivot.v
rtl/dpd_solver_update.v
rtl/dpd_sram_128x64.v
rtl/dpd_sram_256x32.v
rtl/dpd_sram_256x64.v
rtl/dpd_sync.v
rtl/dpd_tree.v
rtl/wight_dpd.v
