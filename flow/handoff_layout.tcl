read_db $::env(LAYOUT_DESIGN)

# netlist for chip-level LVS, with taps, fillers, decaps and supplies
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)

write_abstract_lef $::env(HANDOFF_ABSTRACT)
