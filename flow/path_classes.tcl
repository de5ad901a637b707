# Worst setup paths of a placed or routed layout in functional mode, sorted
# into the classes that closure reads: the curve read, the apply datapath,
# crossings among clk_core, clk_half and clk_quarter, macro inputs, ports,
# clock-gate enables and the rest. The curve read class holds, for each
# capture register, its worst path from a curve macro's read data; every
# other class holds the worst path of each end that is not a curve read.
# Writes one row per path (class, slack, start, end, launch and capture
# clock, depth) and a histogram per class.
#
#   LAYOUT_DESIGN  .odb or .def       LAYOUT_SDC  constraints (CORE_PERIOD_PS set)
#   CLASS_TABLE    rows out           CLASS_REPORT  histogram out
#   CLASS_ENDS     ends to read (default 20000)   CLASS_SPEF  optional, else placement estimate
#   CLASS_FAULT    1: put a path that is not a curve read into the class, which the check must fail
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
proc name_cell {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { return "" }
    return [get_full_name [get_cells -of_objects $pin]]
}
proc is_macro {cell} {
    if {$cell eq ""} { return 0 }
    set master [get_property [get_cells $cell] ref_name]
    return [expr {[string match fake* $master]}]
}
# the curve read: a curve macro's read data, captured by the read-data
# registers that feed the apply pipeline, within clk_core
proc is_curve_macro {cell} {
    return [expr {[string match u_curve/u_bank* $cell] && [is_macro $cell]}]
}
proc is_curve_capture {cell} {
    return [regexp {^u_curve/rd_data[0-3]\[[0-9]+\]} $cell]
}
proc is_curve_read {start end start_cell end_cell launch capture} {
    return [expr {[is_curve_macro $start_cell] && [string match */rd_out* $start]
        && [is_curve_capture $end_cell] && [string match */D $end]
        && $launch eq "clk_core" && $capture eq "clk_core"}]
}

proc path_class {start end start_cell end_cell launch capture} {
    set synchronous {clk_core clk_half clk_quarter}
    if {$start_cell eq "" || $end_cell eq ""} { return port }
    if {[is_macro $end_cell]} { return macro_input }
    set end_master [get_property [get_cells $end_cell] ref_name]
    if {[string match ICG* $end_master]} { return gate_enable }
    if {$launch ne $capture && $launch in $synchronous && $capture in $synchronous} { return crossing }
    if {[string match u_apply/* $start_cell] && [string match u_apply/* $end_cell]} { return apply }
    if {[is_macro $start_cell]} { return macro_output }
    return other
}

proc path_row {path_end} {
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
    set start [get_full_name $start]
    set end [get_full_name $end]
    set curve_read [is_curve_read $start $end $start_cell $end_cell $launch $capture]
    return [list $curve_read $start $end $start_cell $end_cell $launch $capture [get_property $path_end slack] $depth]
}

# curve read: each capture register's worst path from a curve macro
set curve_macros {}
set capture_pins {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[is_curve_macro $name]} { lappend curve_macros $cell }
    if {[is_curve_capture $name]} { lappend capture_pins [get_pins -of_objects $cell -filter "name == D"] }
}
if {[llength $curve_macros] != 8} { error "path classes: [llength $curve_macros] curve macros found, 8 expected" }
if {![llength $capture_pins]} { error "path classes: no curve read capture register found" }
set rows {}
set curve_ends {}
foreach path_end [find_timing_paths -path_delay max -from $curve_macros -to $capture_pins \
                      -endpoint_path_count 1 -group_path_count [expr {2 * [llength $capture_pins]}] -sort_by_slack] {
    lassign [path_row $path_end] curve_read start end start_cell end_cell launch capture slack depth
    lappend rows [list curve_read $slack $start $end $launch $capture $depth]
    dict set curve_ends $end 1
}

# every other end: its worst path, curve reads left to the class above
set fault_row {}
foreach path_end [find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count $ends_wanted -sort_by_slack] {
    lassign [path_row $path_end] curve_read start end start_cell end_cell launch capture slack depth
    if {$curve_read} continue
    set class [path_class $start $end $start_cell $end_cell $launch $capture]
    lappend rows [list $class $slack $start $end $launch $capture $depth]
    if {$fault_row eq "" && [is_curve_capture $start_cell]} {
        set fault_row [list curve_read $slack $start $end $launch $capture $depth]
    }
}
if {![llength $rows]} { error "path classes: no setup path found" }

# a path that is not a curve read, put into the class to see the check fail
if {[info exists ::env(CLASS_FAULT)] && $::env(CLASS_FAULT) eq "1"} {
    if {$fault_row eq ""} { error "path classes fault: no path from a capture register to put into the class" }
    puts "path classes fault: [lindex $fault_row 2] -> [lindex $fault_row 3] put into curve_read"
    lappend rows $fault_row
}

set table [open $::env(CLASS_TABLE) w]
puts $table "class\tslack_ps\tstart\tend\tlaunch\tcapture\tdepth"
foreach row $rows { puts $table [join $row "\t"] }
close $table

# histogram: bins in ps of slack
set edges {-100000 -40 -20 0 20 40 80 160 100000}
set labels {"< -40" "-40..-20" "-20..0" "0..20" "20..40" "40..80" "80..160" ">= 160"}
set classes {curve_read apply crossing macro_input port gate_enable macro_output other}
set report [open $::env(CLASS_REPORT) w]
puts $report "path classes at $period ps, func mode, setup at SS, $parasitics, [llength $rows] paths read"
puts $report "curve_read: worst path of each capture register from a curve macro's read data; other classes: worst path of each other end"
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

# the check: the curve read class holds curve reads only, one for each
# capture register
set failures {}
foreach row $rows {
    if {[lindex $row 0] ne "curve_read"} continue
    lassign $row class slack start end launch capture
    set start_cell [name_cell $start]
    set end_cell [name_cell $end]
    if {![is_curve_read $start $end $start_cell $end_cell $launch $capture]} {
        lappend failures "FAIL curve read class: $start -> $end ($launch -> $capture) is not a curve read"
    }
}
if {[dict size $curve_ends] != [llength $capture_pins]} {
    lappend failures "FAIL curve read class: [dict size $curve_ends] of [llength $capture_pins] capture registers have a curve read path"
}
if {[llength $failures]} {
    puts $report [join $failures "\n"]
} else {
    puts $report "curve read class: [dict size $curve_ends] paths, each a curve macro's read data to its capture register in clk_core"
}
close $report
puts [exec cat $::env(CLASS_REPORT)]
if {[llength $failures]} { exit 1 }
