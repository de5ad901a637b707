[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read -formal -D ZONE_COLS=32 ltm_icg.v ltm_mem_hist.v ltm_mem_grid.v ltm_hist.v ltm_zone_stats.v gate_enable_top.v
prep -flatten -top gate_enable_top

[files]
ltm_icg.v
ltm_mem_hist.v
ltm_mem_grid.v
gate_enable_top.v
ltm_hist.v
ltm_zone_stats.v
