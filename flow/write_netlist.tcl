set design_file $::env(LAYOUT_DESIGN)
set sdc_file ""
source [file dirname [info script]]/load.tcl

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(LAYOUT_NETLIST)
