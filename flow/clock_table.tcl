set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set work $::env(CLOCK_WORK)
file mkdir $work

# libraries of the corner
source [file dirname [info script]]/liberty.tcl
read_kit_liberty $corner {LVT SLVT} $work
# the macros have a typical view only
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
read_def $::env(LAYOUT_DESIGN)

# parasitics
# A flat layout has slashes in its names, so the extracted file may use
# another divider. The timer must split names by that one while reading.
set spef $::env(CLOCK_SPEF)
if {$spef ne ""} {
    set handle [open $spef]
    set divider /
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $handle
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
} else {
    set ::env(PLATFORM_DIR) $platform
    source [file dirname [info script]]/setrc.tcl
    estimate_parasitics -placement
}

# constraints, with any clock-path slew limit noted
set slew_limits {}
proc note_slew_limit {command operation} {
    set words [lrange $command 1 end]
    if {"-clock_path" ni $words} return
    set values [lsearch -all -inline -not -glob $words -*]
    foreach clock [get_clocks -quiet [lindex $values end]] {
        dict set ::slew_limits [get_name $clock] [lindex $values 0]
    }
}
foreach name {::set_max_transition ::sta::set_max_transition} {
    if {[info commands $name] ne ""} { trace add execution $name enter note_slew_limit }
}
read_sdc $::env(LAYOUT_SDC)
if {!$::env(CLOCK_IDEAL)} {
    set_propagated_clock [all_clocks]
}

set result [open $::env(CLOCK_RESULT) w]
puts $result "corner\t$corner"
puts $result "mode\t$::env(CLOCK_MODE)"
puts $result "clocks\t[expr {$::env(CLOCK_IDEAL) ? "ideal" : "propagated"}]"

# latency at each register and macro clock pin
# The latency is the rising arrival at the pin, midway between early and late,
# less the time of the clock edge that caused it. With ideal clocks the timer
# still reports arrivals through the nets before the tree, so it is taken as 0.
# Generated clocks get their edges once timing has run, so they are read late.
proc edge_time {clock mark} {
    lassign [lmap time [[get_clocks $clock] waveform] { sta::time_sta_ui $time }] rise fall
    expr {$mark eq "^" ? $rise : $fall}
}
set block [ord::get_db_block]
set macro_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macro_cells [string map {\\ {}} [$inst getName]] $inst }
}
set pin_clocks {}
set instance_sinks {}
proc record_sink {pin} {
    global pin_clocks instance_sinks macro_cells result
    set name [get_full_name $pin]
    if {[dict exists $pin_clocks $name]} return
    set cell [get_full_name [get_cells -of_objects $pin]]
    set kind [expr {[dict exists $macro_cells $cell] ? "macro" : "register"}]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text "\n"] {
        if {![regexp {^\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock mark early late]} continue
        set latency [expr {$::env(CLOCK_IDEAL) ? 0.0 : ($early + $late) / 2.0 - [edge_time $clock $mark]}]
        dict lappend pin_clocks $name $clock
        dict lappend instance_sinks $cell [list $clock $name]
        puts $result [format "sink\t%s\t%s\t%.2f\t%s" $clock $name $latency $kind]
    }
}
foreach pin [all_registers -clock_pins -edge_triggered] {
    record_sink $pin
}

# macro clock pins that launch nothing
# The register file's wclk has setup and hold arcs only, so all_registers
# leaves it out. Every clock pin of a macro is taken here.
dict for {name inst} $macro_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [sta::is_clock $pin]} { record_sink $pin }
    }
}

# crossings: registers on a timed path between clk_core and a divided clock
set crossing_clocks {clk_core clk_half clk_quarter}
if {$::env(CLOCK_MODE) eq "func"} {
    set pairs {}
    foreach pin [all_registers -data_pins -edge_triggered] {
        set capture [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $instance_sinks $capture]} continue
        foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
            set launch_pin [get_full_name $start]
            if {![dict exists $pin_clocks $launch_pin]} continue
            foreach launch_clock [dict get $pin_clocks $launch_pin] {
                foreach sink [dict get $instance_sinks $capture] {
                    lassign $sink capture_clock capture_pin
                    if {$launch_clock eq $capture_clock} continue
                    if {$launch_clock ni $crossing_clocks || $capture_clock ni $crossing_clocks} continue
                    if {"clk_core" ni [list $launch_clock $capture_clock]} continue
                    dict set pairs [list $launch_clock $launch_pin $capture_clock $capture_pin] 1
                }
            }
        }
    }
    foreach pair [dict keys $pairs] {
        puts $result "pair\t[join $pair \t]"
    }
}

# slew on the clock network where the constraints limit it
if {[dict size $slew_limits]} {
    dict for {clock limit} $slew_limits {
        puts $result "slew_limit\t$clock\t$limit"
    }
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set limit {}
        foreach line [split $text "\n"] {
            if {[regexp {^\((\S+) [\^v]\)} $line -> clock] && [dict exists $slew_limits $clock]} {
                lappend limit [dict get $slew_limits $clock]
            }
        }
        if {![llength $limit]} continue
        puts $result [format "slew\t%s\t%.2f\t%s" [get_full_name $pin] [get_property $pin slew_max] [tcl::mathfunc::min {*}$limit]]
    }
}

# clock trunks: nets on the clock_trunk rule and the input pins they drive
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    puts $result "trunk_net\t[$net getName]"
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts $result "trunk_end\t[$net getName]\t$name\tmissing"
            continue
        }
        puts $result [format "trunk_end\t%s\t%s\t%.2f" [$net getName] $name [get_property $pin slew_max]]
    }
}

# a result without this line did not finish
puts $result end
close $result
