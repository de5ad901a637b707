# Worst setup paths of a placed or routed layout, one per end, sorted into the
# classes that the speed grade's closure reads: the curve read bus from the
# curve macros into the apply stage, the apply datapath, crossings among
# clk_core, clk_half and clk_quarter, macro inputs, ports, clock-gate enables
# and the rest. Writes one row per end (class, slack, start, end, launch and
# capture clock, depth) and a histogram per class.
#
#   LAYOUT_DESIGN  .odb or .def       LAYOUT_SDC  constraints (CORE_PERIOD_PS set)
#   CLASS_TABLE    rows out           CLASS_REPORT  histogram out
#   CLASS_ENDS     ends to read (default 20000)   CLASS_SPEF  optional, else placement estimate
set design_file $::env(LAYOUT_DESIGN)
set sdc_file $::env(LAYOUT_SDC)
set extracted [expr {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""}]
# on a layout with its tree, port budgets count from the tree's mean arrival
if {$extracted} { set ::clock_tree_built 1 }
source [file dirname [info script]]/load.tcl

if {$extracted} {
    read_spef $::env(CLASS_SPEF)
    set_propagated_clock [all_clocks]
    set parasitics "extracted parasitics, propagated clocks"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ends_wanted [expr {[info exists ::env(CLASS_ENDS)] ? $::env(CLASS_ENDS) : 20000}]
set period $::env(CORE_PERIOD_PS)

proc pin_cell {pin} {
    if {[get_property $pin is_port]} { return "" }
    return [get_full_name [get_cells -of_objects $pin]]
}
proc is_macro {cell} {
    if {$cell eq ""} { return 0 }
    set master [get_property [get_cells $cell] ref_name]
    return [expr {[string match fake* $master]}]
}
proc path_class {start end start_cell end_cell launch capture} {
    set synchronous {clk_core clk_half clk_quarter}
    set end_pin [get_full_name $end]
    if {$start_cell eq "" || $end_cell eq ""} { return port }
    if {[is_macro $end_cell]} { return macro_input }
    set end_master [get_property [get_cells $end_cell] ref_name]
    if {[string match ICG* $end_master]} { return gate_enable }
    # the curve read bus: curve macro outputs into the read-data registers,
    # and those registers into the apply stage
    if {[string match u_curve/* $start_cell] && ([is_macro $start_cell] || [string match u_curve/rd_data* $start_cell])} {
        return curve_read
    }
    if {$launch ne $capture && $launch in $synchronous && $capture in $synchronous} { return crossing }
    if {[string match u_apply/* $start_cell] && [string match u_apply/* $end_cell]} { return apply }
    if {[is_macro $start_cell]} { return macro_output }
    return other
}

set rows {}
set paths [find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count $ends_wanted -sort_by_slack]
foreach path_end $paths {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_cell [pin_cell $start]
    set end_cell [pin_cell $end]
    set launch [get_property $path_end startpoint_clock]
    set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
    set capture [get_property $path_end endpoint_clock]
    set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
    set depth 0
    set seen {}
    foreach point [get_property $path_end points] {
        set cell [pin_cell [get_property $point pin]]
        if {$cell ne "" && $cell ne $start_cell && $cell ne $end_cell && $cell ni $seen} { lappend seen $cell; incr depth }
    }
    set class [path_class $start $end $start_cell $end_cell $launch $capture]
    lappend rows [list $class [get_property $path_end slack] [get_full_name $start] [get_full_name $end] $launch $capture $depth]
}
if {![llength $rows]} { error "path classes: no setup path found" }

set table [open $::env(CLASS_TABLE) w]
puts $table "class\tslack_ps\tstart\tend\tlaunch\tcapture\tdepth"
foreach row $rows { puts $table [join $row "\t"] }
close $table

# histogram: bins in ps of slack
set edges {-100000 -40 -20 0 20 40 80 160 100000}
set labels {"< -40" "-40..-20" "-20..0" "0..20" "20..40" "40..80" "80..160" ">= 160"}
set classes {curve_read apply crossing macro_input port gate_enable macro_output other}
set report [open $::env(CLASS_REPORT) w]
puts $report "path classes at $period ps, setup at SS, $parasitics, [llength $rows] ends read (worst path of each)"
puts $report [format "%-13s %6s %9s  %s" class ends worst [join [lmap l $labels {format %9s $l}] ""]]
foreach class $classes {
    set counts [lrepeat [llength $labels] 0]
    set worst ""
    set worst_row {}
    set count 0
    foreach row $rows {
        if {[lindex $row 0] ne $class} continue
        incr count
        set slack [lindex $row 1]
        if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_row $row }
        for {set i 0} {$i < [llength $labels]} {incr i} {
            if {$slack >= [lindex $edges $i] && $slack < [lindex $edges [expr {$i + 1}]]} {
                lset counts $i [expr {[lindex $counts $i] + 1}]
            }
        }
    }
    set worst_text [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    puts $report [format "%-13s %6d %9s  %s" $class $count $worst_text [join [lmap c $counts {format %9d $c}] ""]]
    if {$count} {
        puts $report [format "    worst: %s -> %s (%s -> %s, %d cells)" [lindex $worst_row 2] [lindex $worst_row 3] \
            [lindex $worst_row 4] [lindex $worst_row 5] [lindex $worst_row 6]]
    }
}
close $report
puts [exec cat $::env(CLASS_REPORT)]
