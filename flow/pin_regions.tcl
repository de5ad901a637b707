# signal pins found by the pin placer, each interface within its span
# PIN_SPANS lists pattern:edge:from:to, the span as fractions of the edge's
# length from its west or south end; the first pattern that a port matches
# counts. Every signal port must match one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spans {}
foreach entry $::env(PIN_SPANS) {
    lappend spans [split $entry :]
}
set groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set plain [string map {\\ {}} $name]
    set found 0
    foreach span $spans {
        if {[string match [lindex $span 0] $plain]} {
            dict lappend groups [join $span :] $name
            set found 1
            break
        }
    }
    if {!$found} { utl::error FLW 530 "port $plain matches no pin span" }
}
dict for {key names} $groups {
    lassign [split $key :] pattern edge from to
    switch $edge {
        top - bottom {
            set low [expr {([$die xMin] + $from * [$die dx]) / double($dbu)}]
            set high [expr {([$die xMin] + $to * [$die dx]) / double($dbu)}]
        }
        left - right {
            set low [expr {([$die yMin] + $from * [$die dy]) / double($dbu)}]
            set high [expr {([$die yMin] + $to * [$die dy]) / double($dbu)}]
        }
        default { utl::error FLW 531 "pin span $key names no die edge" }
    }
    set pins [get_ports [lmap name $names { string map {\\ {}} $name }]]
    set_io_pin_constraint -pin_names $pins -region $edge:$low-$high
    puts [format "pin span %-12s %-6s %8.2f to %8.2f um, %d pins" $pattern $edge $low $high [llength $names]]
}
