[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang ltm_icg.v kit_cells.v ltm_mem_curve_kept.v ltm_curve_mem.v curve_kept_top.v --top curve_kept_top
prep -flatten -top curve_kept_top
# clock gate cells become flip-flop enables
formalff -declockgate
prep -top curve_kept_top

[files]
ltm_icg.v
kit_cells.v
ltm_mem_curve_kept.v
ltm_curve_mem.v
curve_kept_top.v
