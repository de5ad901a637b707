rtl/ltm_icg.v
rtl/ltm_icg_macro.v
rtl/ltm_sync2.v
rtl/ltm_reset_sync.v
rtl/ltm_clock_mux.v
rtl/ltm_clk_rst.v
rtl/ltm_regs.v
rtl/ltm_input.v
rtl/ltm_mem_curve.v
rtl/ltm_curve_mem.v
rtl/ltm_apply.v
rtl/ltm_mem_hist.v
rtl/ltm_hist.v
rtl/ltm_mem_grid.v
rtl/ltm_zone_stats.v
rtl/ltm_divider.v
rtl/ltm_solver.v
rtl/ltm.v
