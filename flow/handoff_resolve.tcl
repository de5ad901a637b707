source [file dirname [info script]]/handoff_load.tcl

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# the register nearest the mean arrival, chosen over both corners at once
set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle
set clocks [lsort -unique [regexp -all -inline -- {at_mean_arrival\s+\w+} $text]]

set result [open $::env(HANDOFF_RESULT) w]
puts $result "clock\tpin\t[join [lmap corner $corners { string cat mean_ $corner }] \t]"
foreach call $clocks {
    set clock [lindex $call 1]
    set words [at_mean_arrival $clock]
    if {[lsearch $words -reference_pin] < 0} { error "$clock has no propagated arrival at any register" }
    set pin [get_full_name [lindex $words end]]
    set means [lmap corner $corners { format %.1f [mean_clock_arrival $clock $corner] }]
    puts $result "$clock\t$pin\t[join $means \t]"
}
close $result

# input ports, for the model's driving cells
set result [open $::env(HANDOFF_INPUTS) w]
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    puts $result $port
}
close $result
