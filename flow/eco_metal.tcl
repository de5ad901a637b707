set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [info script]] setrc.tcl]

# the base's global route settings, so that new guides leave the same room
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# patch
# net NAME             a new net
# connect INST PIN NET the pin leaves its net for NET
# open INST PIN        the pin leaves its net
set statements {}
set handle [open $::env(ECO_PATCH)]
set number 0
foreach line [split [read $handle] "\n"] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        net { set size 2 }
        connect { set size 4 }
        open { set size 3 }
        default { utl::error FLW 541 "patch line $number: unknown statement [lindex $words 0]" }
    }
    if {[llength $words] != $size} { utl::error FLW 542 "patch line $number: [lindex $words 0] takes [expr {$size - 1}] names" }
    lappend statements [list $number {*}$words]
}
close $handle
if {![llength $statements]} { utl::error FLW 543 "patch [file tail $::env(ECO_PATCH)] holds no statement" }

proc patch_iterm {block number name pin} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { utl::error FLW 544 "patch line $number: no cell $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 545 "patch line $number: $name has no pin $pin" }
    return $iterm
}

set touched [dict create]
set kept_cells {}
foreach statement $statements {
    set words [lassign $statement number verb]
    switch -- $verb {
        net {
            lassign $words name
            if {[$block findNet $name] ne "NULL"} { utl::error FLW 546 "patch line $number: net $name exists" }
            dict set touched [odb::dbNet_create $block $name] 1
        }
        connect - open {
            lassign $words name pin net_name
            set iterm [patch_iterm $block $number $name $pin]
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                lappend kept_cells $inst
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $old setDoNotTouch 0
                dict set touched $old 1
                $iterm disconnect
            }
            if {$verb eq "connect"} {
                set net [$block findNet $net_name]
                if {$net eq "NULL"} { utl::error FLW 547 "patch line $number: no net $net_name" }
                $net setDoNotTouch 0
                $iterm connect $net
                dict set touched $net 1
            }
            puts "eco metal: line $number, $verb $name/$pin [expr {$verb eq "connect" ? "to $net_name" : ""}]"
        }
    }
}
foreach inst $kept_cells { $inst setDoNotTouch 1 }

# one driver a net
foreach net [dict keys $touched] {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    if {$drivers > 1} { utl::error FLW 548 "net [$net getName] has $drivers drivers after the patch" }
    if {$drivers == 0 && [llength [$net getITerms]]} { puts "eco metal: net [$net getName] has no driver" }
}

# Every other net is held: its wire is set aside and its shapes stand as
# fixed special wiring while the touched nets are routed, so that the router
# can't move it. Routed with the neighbours free to move, the change left 74
# violations that the router could not close (run slew_rise_1).
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched $net]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_detach $wire
    $net setSpecial
    lappend held [list $net $wire]
}

foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco metal: [llength $statements] statements, [dict size $touched] nets routed again, [llength $held] held"

global_route
detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

# held nets back as they were, then the whole layout checked
foreach item $held {
    lassign $item net wire
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
}
source $::env(ROUTE_CHECK_HOOK)
set violations [routing_violations $::env(ECO_WORK)/check_drc.rpt $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
if {$violations} { utl::error FLW 550 "$violations routing violations after the metal-only change" }
check_antennas -report_file $::env(ECO_WORK)/antenna.rpt

write_db $::env(ECO_OUTPUT)
puts "eco metal: database written"
