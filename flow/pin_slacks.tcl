set platform $::env(FLOW_HOME)/platforms/asap7

foreach name {SLACK_DESIGN SLACK_SPEF SLACK_SDC SLACK_MODE SLACK_CORNER SLACK_WORK SLACK_RESULT CORE_PERIOD_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL pin slacks: $name is not set"
        exit 1
    }
}
foreach name {SLACK_DESIGN SLACK_SPEF SLACK_SDC} {
    if {![file isfile $::env($name)]} {
        puts "FAIL pin slacks: no $::env($name)"
        exit 1
    }
}

# setup at the slow corner, hold at the fast one
set corner $::env(SLACK_CORNER)
set sides {SS {max setup} FF {min hold}}
if {![dict exists $sides $corner]} {
    puts "FAIL pin slacks: corner $corner is neither SS (setup) nor FF (hold)"
    exit 1
}
lassign [dict get $sides $corner] side check
set work $::env(SLACK_WORK)
file mkdir $work

# libraries of the corner
source [file dirname [info script]]/liberty.tcl
read_kit_liberty $corner {LVT SLVT} $work
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(SLACK_DESIGN)
set block [ord::get_db_block]
set design [$block getName]

# parasitics
# The header must name this design, and the names are split by the file's own
# divider while reading, as a flat layout has slashes in its names.
set spef $::env(SLACK_SPEF)
set handle [open $spef]
set spef_design ""
set divider ""
while {[gets $handle line] >= 0 && ($spef_design eq "" || $divider eq "")} {
    regexp {^\*DESIGN\s+"([^"]*)"} $line -> spef_design
    regexp {^\*DIVIDER\s+(\S)\s*$} $line -> divider
    if {[string match {\*D_NET*} $line]} break
}
close $handle
if {$spef_design eq "" || $divider eq ""} {
    puts "FAIL pin slacks: $spef has no *DESIGN or *DIVIDER line before its nets"
    exit 1
}
if {$spef_design ne $design} {
    puts "FAIL pin slacks: $spef is of design $spef_design, the layout is $design"
    exit 1
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Every driver on a routed net must be annotated. A file of another layout of
# the same design leaves some out, and the timer would time those without
# wires. Drivers on nets that have no wire (unused macro outputs and inputs
# read by nothing) are left unannotated by the extraction too.
set unrouted 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL")} { incr unrouted }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [[$bterm getNet] getWire] eq "NULL"} { incr unrouted }
}
with_output_to_variable text report_parasitic_annotation
set counts {}
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set counts $kind $count
    } elseif {[string trim $line] ne ""} {
        puts "FAIL pin slacks: annotation report line not understood: $line"
        exit 1
    }
}
if {[dict size $counts] != 2} {
    puts "FAIL pin slacks: the annotation report gave no counts"
    exit 1
}
if {[dict get $counts unannotated] != $unrouted || [dict get $counts {partially unannotated}]} {
    puts "FAIL pin slacks: $spef leaves [dict get $counts unannotated] drivers unannotated and\
        [dict get $counts {partially unannotated}] partly annotated, where the layout has $unrouted drivers without wires"
    exit 1
}

# constraints, noting the ports that each timing command names
# A port is expected to have a path on a side where an input or output delay
# or a path delay names it. A false path from or to the port alone waives
# that side.
set expected {}
set waived {}
proc ports_of {objects} {
    lmap object [lsearch -all -inline -glob $objects *_p_Port] { get_full_name $object }
}
proc note_ports {command operation} {
    global expected waived
    set name [namespace tail [lindex $command 0]]
    set words [lrange $command 1 end]
    set picked {}
    if {"-max" in $words && "-min" ni $words} { set picked max }
    if {"-min" in $words && "-max" ni $words} { set picked min }
    if {"-setup" in $words && "-hold" ni $words} { set picked max }
    if {"-hold" in $words && "-setup" ni $words} { set picked min }
    switch $name {
        set_max_delay { set picked max }
        set_min_delay { set picked min }
    }
    if {$picked eq ""} { set picked {max min} }
    set ends {}
    foreach option {-from -to -through} {
        foreach index [lsearch -all -exact $words $option] {
            dict lappend ends $option {*}[ports_of [lindex $words $index+1]]
        }
    }
    switch $name {
        set_input_delay - set_output_delay {
            foreach port [ports_of [lindex $words end]] {
                foreach one $picked { dict lappend expected $port $one }
            }
        }
        set_max_delay - set_min_delay {
            foreach port [concat {*}[dict values $ends]] {
                foreach one $picked { dict lappend expected $port $one }
            }
        }
        set_false_path {
            set options [lsearch -all -inline -regexp $words {^-(from|to|through)$}]
            if {[llength $options] != 1} return
            foreach port [concat {*}[dict values $ends]] {
                foreach one $picked { dict lappend waived $port $one }
            }
        }
    }
}
foreach name {set_input_delay set_output_delay set_max_delay set_min_delay set_false_path} {
    trace add execution ::$name enter note_ports
}
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
set period [format %g [get_property [get_clocks clk_core] period]]

set result [open $::env(SLACK_RESULT) w]
puts $result "design\t$design"
puts $result "mode\t$::env(SLACK_MODE)"
puts $result "corner\t$corner"
puts $result "check\t$check"
puts $result "period\t$period"
puts $result "parasitics\t[file normalize $spef]"
puts $result [join {port name direction status slack other_end launch_clock capture_clock} \t]

# worst path of each signal port
proc clock_name {clock} {
    expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
}
set missing {}
set counts {}
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set direction [get_property $port direction]
    set pin [sta::get_port_pin $port]
    set row [list $name $direction]
    if {[sta::is_clock_src $pin]} {
        set status clock
    } elseif {[sta::pin_case_logic_value $pin] in {0 1}} {
        set status "case analysis"
    } elseif {![llength [[$bterm getNet] getITerms]]} {
        set status unconnected
    } else {
        switch $direction {
            input { set from_to -from }
            output { set from_to -to }
            default {
                puts "FAIL pin slacks: port $name is $direction, the table takes inputs and outputs"
                exit 1
            }
        }
        set paths [find_timing_paths $from_to $port -path_delay $side -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            set status timed
            set worst [lindex $paths 0]
            set other [get_property $worst [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
            lappend row $status [format %.3f [get_property $worst slack]] [get_full_name $other] \
                [clock_name [get_property $worst startpoint_clock]] [clock_name [get_property $worst endpoint_clock]]
        } elseif {[dict exists $waived $name] && $side in [dict get $waived $name]} {
            set status "false path"
        } elseif {[dict exists $expected $name] && $side in [dict get $expected $name]} {
            lappend missing $name
            set status missing
        } else {
            set status unconstrained
        }
    }
    if {$status ne "timed"} {
        lappend row $status - - - -
    }
    puts $result "port\t[join $row \t]"
    dict incr counts $status
}
if {[llength $missing]} {
    close $result
    file delete $::env(SLACK_RESULT)
    puts "FAIL pin slacks: [llength $missing] ports have no $check path although the constraints time them:\
        [lrange $missing 0 9][expr {[llength $missing] > 10 ? " ..." : ""}]"
    exit 1
}

# a result without this line did not finish
puts $result end
close $result
set summary [lmap {status count} $counts { string cat "$count $status" }]
puts "pin slacks: $::env(SLACK_MODE) $check at $corner, clk_core at $period ps, [join $summary {, }]"
