set design_file $::env(LAYOUT_DESIGN)
set sdc_file $::env(LAYOUT_SDC)
set def_file $::env(LAYOUT_DEF)
set report_file $::env(LAYOUT_REPORT)
source [file dirname [info script]]/load.tcl

write_def $def_file
estimate_parasitics -placement

set report [open $report_file w]

# worst setup slack per clock
foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
    if {[llength $ends]} {
        puts $report [format "wns %-12s %9.1f ps" $name [get_property [lindex $ends 0] slack]]
    } else {
        puts $report [format "wns %-12s %9s" $name none]
    }
}
puts $report [format "tns %.1f ps" [total_negative_slack -max]]
puts $report [format "hold %.1f ps" [worst_slack -min]]

# worst paths with their logic depth
puts $report "\nslack startpoint endpoint depth"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set ends {}
    foreach pin [list $start $end] {
        if {![get_property $pin is_port]} { lappend ends [get_full_name [get_cells -of_objects $pin]] }
    }
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell ni $ends && $cell ni $cells} { lappend cells $cell }
    }
    puts $report [format "%9.1f %s %s %d" [get_property $path_end slack] \
        [get_full_name $start] [get_full_name $end] [llength $cells]]
}
close $report

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report_file
report_design_area >> $report_file
report_design_area
exec cat $report_file
