set platform $::env(FLOW_HOME)/platforms/asap7
set eco_report $::env(HOLD_ECO_REPORT)

# cells added by the hold rounds of the ECO stage
# A hold buffer is any cell that a round headed "MODE CORNER, hold" lists as
# added, whatever its master, and so is one that a check round (headed
# "MODE CORNER, check") added when it repaired hold. It is counted only if the
# layout still holds it.
if {![file exists $eco_report]} {
    puts "FAIL hold buffers: no $eco_report"
    exit 1
}
set round_of {}
set round ""
set handle [open $eco_report]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+) (\S+), (\S+)$} $line -> mode corner repair]} {
        set round [expr {$repair in {hold check} ? $mode : ""}]
    } elseif {$round ne "" && [regexp {^\s+added\s+\S+\s+(\S+)$} $line -> name]} {
        dict set round_of $name $round
    }
}
close $handle
if {![dict size $round_of]} {
    puts "FAIL hold buffers: no hold round in $eco_report added a cell"
    exit 1
}

# libraries, layout and the functional clocks
source [file dirname [info script]]/liberty.tcl
read_kit_liberty FF {LVT SLVT} $::env(HOLD_WORK)
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(LAYOUT_DESIGN)
read_sdc $::env(LAYOUT_SDC)
set block [ord::get_db_block]

proc plain_name {object} { string map {\\ {}} [$object getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# buffers still in the layout
set present {}
set gone 0
dict for {name round} $round_of {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr gone
    } else {
        dict set present $name $inst
    }
}

# pins a buffer finally drives, through further hold buffers
proc ends_of {inst} {
    set ends {}
    set pending [list $inst]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[dict exists $::present [[$iterm getInst] getName]]} {
                    lappend pending [$iterm getInst]
                } else {
                    lappend ends [list iterm $iterm]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend ends [list port $bterm]
            }
        }
    }
    return $ends
}

proc kind_of {master} {
    if {[$master isBlock]} { return macro }
    if {[$master findMTerm SI] ne "NULL"} { return "scan flop" }
    if {[$master findMTerm GCLK] ne "NULL"} { return "clock gate" }
    if {[$master findMTerm CLK] ne "NULL"} { return register }
    return gate
}

# unit clock gate in front of a clock pin, through the tree buffers
proc unit_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[string match u_clk_rst/u_gate_half/* [plain_name $inst]]} break
            if {[string match u_clk_rst/u_gate_quarter/* [plain_name $inst]]} break
            return [plain_name $inst]
        }
        if {![regexp {^(BUF|INV)} $master] || [input_of $inst] eq "NULL"} break
        set net [[input_of $inst] getNet]
    }
    return ""
}

# functional clocks and unit gate of a register, by instance
set registers {}
proc register_of {inst} {
    set name [plain_name $inst]
    if {![dict exists $::registers $name]} {
        set clock_pin [$inst findITerm CLK]
        set pin [get_pins -quiet $name/CLK]
        if {$clock_pin eq "NULL" || $pin eq ""} { error "$name has no clock pin" }
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        dict set ::registers $name [list $clocks [unit_gate_of $clock_pin]]
    }
    return [dict get $::registers $name]
}

# clocks that launch the data arriving at a pin
proc launch_clocks {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "no pin $name in the timer" }
    with_output_to_variable text [list report_arrival $pin]
    set clocks {}
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) [\^v]\)} $line -> clock]} { lappend clocks $clock }
    }
    return [lsort -unique $clocks]
}

# classes in order of precedence
set short {clk_core core clk_half half clk_quarter quarter}
set crossings {}
foreach launch {clk_core clk_half clk_quarter} {
    foreach capture {clk_core clk_half clk_quarter} {
        if {$launch ne $capture} { lappend crossings "H2 [dict get $short $launch]->[dict get $short $capture]" }
    }
}
set order [list H1 "SI func" "SI shift" {*}$crossings H3 H4 H5]
set meaning [dict create H1 "data inputs of scan flops, shift round" "SI func" "scan links, func round" \
    "SI shift" "scan links, shift round" H3 "registers behind a unit clock gate" \
    H4 "light-source outputs ls_*" H5 "macro inputs"]
foreach crossing $crossings {
    dict set meaning $crossing "data inputs across [string map {-> { to }} [lindex $crossing 1]]"
}

# one class a buffer, the first in order that one of its pins meets
set members {}
set served {}
set end_buffers {}
set units {}
set failures {}
dict for {name inst} $present {
    set round [dict get $round_of $name]
    if {[catch {
        set ends [ends_of $inst]
        if {![llength $ends]} { error "drives no pin" }
        set launch {}
        if {[input_of $inst] ne "NULL"} {
            set launch [launch_clocks [plain_name $inst]/[[[input_of $inst] getMTerm] getName]]
        }
        set found {}
        foreach end $ends {
            lassign $end type object
            if {$type eq "port"} {
                set pin_name [$object getName]
                if {[string match ls_* $pin_name]} {
                    dict lappend found H4 $pin_name
                } else {
                    dict lappend found "other output port" $pin_name
                }
                continue
            }
            set load [$object getInst]
            set pin [[$object getMTerm] getName]
            set pin_name [plain_name $load]/$pin
            set kind [kind_of [$load getMaster]]
            set classes {}
            if {$kind in {"scan flop" register}} {
                lassign [register_of $load] clocks gate
                if {$round eq "shift" && $kind eq "scan flop" && $pin eq "D"} { lappend classes H1 }
                if {$pin eq "SI"} { lappend classes "SI $round" }
                if {$pin eq "D"} {
                    foreach capture $clocks {
                        foreach from $launch {
                            if {![dict exists $short $from] || ![dict exists $short $capture]} continue
                            set crossing "H2 [dict get $short $from]->[dict get $short $capture]"
                            if {$crossing in $crossings} { lappend classes $crossing }
                        }
                    }
                }
                if {$gate ne ""} { lappend classes H3 }
            } elseif {$kind eq "macro"} {
                lappend classes H5
            }
            if {![llength $classes]} { lappend classes "other $kind $pin" }
            foreach class $classes { dict lappend found $class $pin_name }
        }
        set class ""
        foreach candidate $order {
            if {[dict exists $found $candidate]} {
                set class $candidate
                break
            }
        }
        if {$class eq ""} { set class [lindex [lsort [dict keys $found]] 0] }
        dict lappend members $class $name
        foreach pin_name [dict get $found $class] {
            dict set served $class $pin_name 1
            dict incr end_buffers [list $class $pin_name]
        }
        set first [lindex [dict get $found $class] 0]
        set unit ports
        if {[string match */* $first]} {
            set unit [expr {[string match u_* $first] ? [lindex [split $first /] 0] : "top"}]
        }
        dict incr units [list $class $unit]
    } message]} {
        lappend failures "$name: $message"
    }
}

# report
set other {}
foreach class [lsort [dict keys $members]] {
    if {$class ni $order} { lappend other $class }
}
set report [open $::env(HOLD_REPORT) w]
puts $report "Hold buffers of the ECO stage"
puts $report ""
puts $report "A hold buffer is a cell that a hold round of the ECO stage added, as eco.rpt lists it"
puts $report "(rounds \"MODE CORNER, hold\", lines \"added MASTER NAME\"), counted if the layout still"
puts $report "holds it. The walk goes forward from each buffer through further hold buffers to the pins"
puts $report "it finally drives. A buffer that serves several pins takes the first class in this order:"
puts $report "H1, SI, H2, H3, H4, H5, other. Endpoints are the pins of the class that its buffers serve."
puts $report ""
puts $report "report  $eco_report"
puts $report "layout  $::env(LAYOUT_DESIGN)"
puts $report "clocks  $::env(LAYOUT_SDC)"
puts $report ""
puts $report [format "%-8s %-40s %8s %10s" class serves buffers endpoints]
set total 0
foreach class [concat $order $other] {
    set count [expr {[dict exists $members $class] ? [llength [dict get $members $class]] : 0}]
    set endpoints [expr {[dict exists $served $class] ? [dict size [dict get $served $class]] : 0}]
    if {!$count && $class in $crossings} continue
    incr total $count
    if {[string match "other *" $class]} {
        set label other
        set text [string range $class 6 end]
    } else {
        set label [lindex $class 0]
        set text [dict get $meaning $class]
    }
    puts $report [format "%-8s %-40s %8d %10d" $label $text $count $endpoints]
}
puts $report [format "%-8s %-40s %8d" total "" $total]

# buffers of each class by the unit of the first pin it serves, cells
# outside the units as top
set unit_names [lsort -unique [lmap key [dict keys $units] { lindex $key 1 }]]
puts $report ""
puts $report [format "%-8s %-14s%s" class "" [join [lmap unit $unit_names { format %9s $unit }] ""]]
foreach class [concat $order $other] {
    if {![dict exists $members $class]} continue
    set counts [lmap unit $unit_names {
        format %9s [expr {[dict exists $units [list $class $unit]] ? [dict get $units [list $class $unit]] : "."}]
    }]
    set label [expr {[string match "other *" $class] ? "other" : [lindex $class 0]}]
    set detail [expr {[string match "other *" $class] ? [string range $class 6 end] : [lrange $class 1 end]}]
    puts $report [format "%-8s %-14s%s" $label $detail [join $counts ""]]
}
puts $report ""
set listed [dict size $round_of]
puts $report "listed by hold rounds  $listed"
foreach round {func shift} {
    set count [llength [lsearch -all [dict values $round_of] $round]]
    puts $report "  $round rounds  $count"
}
puts $report "in the layout  [dict size $present]"
puts $report "gone  $gone"
puts $report ""
puts $report [format "%-24s %8s" master buffers]
set masters {}
dict for {name inst} $present { dict incr masters [[$inst getMaster] getName] }
foreach master [lsort [dict keys $masters]] {
    puts $report [format "%-24s %8d" $master [dict get $masters $master]]
}
if {[llength $failures]} {
    puts $report ""
    puts $report "not classified"
    foreach failure $failures { puts $report "  $failure" }
}
close $report

# endpoints by class, with the buffers that serve each, for the cause
# analysis (flow/hold_causes.tcl)
if {[info exists ::env(HOLD_ENDS)] && $::env(HOLD_ENDS) ne ""} {
    set handle [open $::env(HOLD_ENDS) w]
    dict for {key count} $end_buffers {
        puts $handle [join [concat $key $count] \t]
    }
    close $handle
}

puts "hold buffers: $listed listed, [dict size $present] in the layout, $gone gone, $total classified"
if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] { puts "FAIL hold buffers: $failure" }
    exit 1
}
