set side $::env(CHECK_SIDE)

if {$side eq "flat"} {
    source [file dirname [info script]]/handoff_load.tcl
} else {
    # the block as one cell of its model, with the kit's buffers for the drivers
    set platform $::env(FLOW_HOME)/platforms/asap7
    set corner $::env(HANDOFF_CORNERS)
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_2*.lib*]] 0]
    read_liberty $::env(CHECK_MODEL)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(CHECK_ABSTRACT)
    read_verilog $::env(CHECK_TOP)
    link_design ltm_top
}

read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# A launch register and the reference pin of a port budget share part of the
# block's clock tree, whose early and late delays only the flat side can
# reconcile. Both sides time without that credit.
set sta_crpr_enabled 0

set result [open $::env(CHECK_RESULT) w]
puts $result "kind\tname\tdirection\tsetup\thold\trise_early\trise_late\tfall_early\tfall_late"

# arrival at the rising clock edges, relative to the edge
proc arrivals {pin} {
    set found {}
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text "\n"] {
        if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} continue
        foreach name {rise_early rise_late fall_early fall_late} {
            set value [set $name]
            if {$value eq "---"} continue
            if {[dict exists $found $name]} {
                set other [dict get $found $name]
                set value [expr {[string match *early $name] ? min($value, $other) : max($value, $other)}]
            }
            dict set found $name $value
        }
    }
    return [lmap name {rise_early rise_late fall_early fall_late} {
        expr {[dict exists $found $name] ? [format %.3f [dict get $found $name]] : "-"}
    }]
}

# worst slack of the paths that start or end at a port
proc port_slack {port direction side} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst "-"
    foreach path_end [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$slack eq "" || abs($slack) > 1e20} continue
        if {$worst eq "-" || $slack < $worst} { set worst $slack }
    }
    expr {$worst eq "-" ? "-" : [format %.3f $worst]}
}

foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    puts $result [join [list port $port $direction [port_slack $object $direction max] \
        [port_slack $object $direction min] {*}[arrivals $object]] \t]
}

# reference pins of the budgets, which the model side takes as numbers
if {$side eq "flat"} {
    set handle [open $::env(CHECK_SDC)]
    set text [read $handle]
    close $handle
    foreach pin [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
        regexp {\{([^\}]+)\}} $pin -> name
        puts $result [join [list reference $name - - - {*}[arrivals [get_pins $name]]] \t]
    }
}
close $result
