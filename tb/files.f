sim/kit_cells.v
sim/fakeram7_64x256.v
sim/fakeram_256x64.v
sim/fakeregfile_128x64.v
rtl/ltm_icg.v
rtl/ltm_icg_macro.v
rtl/ltm_sync2.v
rtl/ltm_reset_sync.v
rtl/ltm_clock_mux.v
rtl/ltm_clk_rst.v
rtl/ltm_regs.v
rtl/ltm_input.v
rtl/ltm_mem_hist.v
rtl/ltm_hist.v
rtl/ltm_mem_grid.v
rtl/ltm_zone_stats.v
rtl/ltm_divider.v
rtl/ltm_solver.v
rtl/ltm_mem_curve.v
rtl/ltm_curve_mem.v
rtl/ltm_apply.v
rtl/ltm.v
tb/apb_requester.sv
tb/light_source_monitor.sv
tb/ltm_tb.sv
