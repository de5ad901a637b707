source [file dirname [info script]]/handoff_load.tcl

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name ltm $::env(HANDOFF_MODEL)
