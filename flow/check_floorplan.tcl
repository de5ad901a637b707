set design_file $::env(LAYOUT_DESIGN)
set sdc_file ""
source [file dirname [info script]]/load.tcl

set settings {}
set handle [open $::env(LAYOUT_CONFIG)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $handle

set failures {}
proc fail {text} { lappend ::failures $text }

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline 4:1
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - 4.0) > 0.05} { fail [format "outline %.1f x %.1f um is %.3f:1, not 4:1" $die_width $die_height $ratio] }

# utilization near 54%
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - 54.0) > 3.0} { fail [format "utilization %.1f%%, not near 54%%" $utilization] }

# halos of at most 2 um
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {[dict get $settings $name] > 2.0} { fail "$name is [dict get $settings $name] um" }
}
foreach value [dict get $settings MACRO_PLACE_HALO] {
    if {$value > 2.0} { fail "MACRO_PLACE_HALO is [dict get $settings MACRO_PLACE_HALO] um" }
}

# rows must come within 2 um of every macro side that faces free core area
set rows [lmap row [$block getRows] { $row getBBox }]
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
}
set reach [expr {round(2.3 * $dbu)}]
foreach inst $blocks {
    set box [$inst getBBox]
    foreach side {west east south north} {
        switch $side {
            west { set probe [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
            east { set probe [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
            south { set probe [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
            north { set probe [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
        }
        lassign $probe x1 y1 x2 y2
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} continue
        set beside_macro 0
        foreach other $blocks {
            set other_box [$other getBBox]
            if {$other ne $inst && $x1 <= [$other_box xMax] && [$other_box xMin] <= $x2 && $y1 <= [$other_box yMax] && [$other_box yMin] <= $y2} { set beside_macro 1 }
        }
        if {$beside_macro} continue
        set near 0
        foreach row $rows {
            if {$x1 < [$row xMax] && [$row xMin] < $x2 && $y1 < [$row yMax] && [$row yMin] < $y2} { set near 1; break }
        }
        if {!$near} { fail "no row within 2 um of the $side side of [$inst getName]" }
    }
}

# curve banks: one row on the south core edge, R180 west of MX across the channel
set curves {}
set others {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "fakeram7_64x256"} {
        lappend curves [list [string map {\\ {}} [$inst getName]] $inst]
    } elseif {[[$inst getMaster] isBlock]} {
        lappend others $inst
    }
}
set curves [lsort -dictionary -index 0 $curves]
if {[llength $curves] != 8} { fail "[llength $curves] curve macros, not 8" }
set channel [dict get $settings CURVE_CHANNEL_UM]
foreach {west east} $curves {
    lassign $west west_name west_inst
    lassign $east east_name east_inst
    if {[$west_inst getOrient] ne "R180"} { fail "$west_name is [$west_inst getOrient], not R180" }
    if {[$east_inst getOrient] ne "MX"} { fail "$east_name is [$east_inst getOrient], not MX" }
    set gap [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
    if {abs($gap - $channel) > 1.0} { fail [format "channel of %s is %.2f um, not %s" $west_name $gap $channel] }
}
foreach entry $curves {
    lassign $entry name inst
    if {[[$inst getBBox] yMin] != [$core yMin]} { fail "$name is not flush with the south core edge" }
}
if {[llength $curves] == 8} {
    set column [um [expr {[[[lindex $curves 4 1] getBBox] xMin] - [[[lindex $curves 3 1] getBBox] xMax]}]]
    if {$column < 20.0} { fail [format "capture column %.1f um, under 20 um" $column] }
}

# histogram and grid macros in the north band, pins facing east
foreach inst $others {
    if {[[$inst getBBox] yMin] < [$core yMin] + 0.5 * [$core dy]} { fail "[$inst getName] is not in the north band" }
    if {[$inst getOrient] ne "MY"} { fail "[$inst getName] is [$inst getOrient], not MY" }
}

# soft blockages over the four channels
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft < 4} { fail "$soft soft placement blockages, not 4 or more" }

# pins by group and edge
set pin_rules {
    {pix_in_* top 0.3 0.7} {clk_core top 0.3 0.7} {rst_n top 0.3 0.7}
    {pix_out_* bottom 0.3 0.7}
    {apb_* left 0 1} {pclk left 0 1} {presetn left 0 1} {ls_* left 0 1}
    {scan_* right 0 1}
}
set max_layer [[[ord::get_db_tech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rule {}
    foreach candidate $pin_rules {
        if {[string match [lindex $candidate 0] $name]} { set rule $candidate; break }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { fail "port $name has no pin"; continue }
    set box [[lindex [[lindex $bpins 0] getBoxes] 0] getBox]
    set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > $max_layer} { fail "port $name is on [$layer getName]" }
    if {$rule eq {}} { fail "port $name belongs to no pin group"; continue }
    lassign $rule pattern edge low high
    set x [expr {0.5 * ([$box xMin] + [$box xMax])}]
    set y [expr {0.5 * ([$box yMin] + [$box yMax])}]
    switch $edge {
        top { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {($x - [$die xMin]) / [$die dx]}] }
        bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {($x - [$die xMin]) / [$die dx]}] }
        left { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {($y - [$die yMin]) / [$die dy]}] }
        right { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {($y - [$die yMin]) / [$die dy]}] }
    }
    if {!$on_edge || $along < $low || $along > $high} { fail "port $name is not on the $edge edge where its group belongs" }
}

# routing layers
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} { fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7" }

# scan flops: every flop but the listed unscanned ones
set scanned 0
set unscanned 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master_name]} continue
    set name [string map {\\ {}} [$inst getName]]
    set listed 0
    foreach pattern [dict get $settings UNSCANNED_REGISTERS] {
        if {[string match $pattern $name]} { set listed 1 }
    }
    if {[string match SDF* $master_name]} {
        incr scanned
        if {$listed} { fail "$name is listed as unscanned but is $master_name" }
    } else {
        incr unscanned
        if {!$listed} { fail "$name is $master_name, not a scan flop" }
    }
}

puts [format "outline %.2f x %.2f um (%.3f:1), utilization %.1f%%, %d scan flops, %d unscanned" \
    $die_width $die_height $ratio $utilization $scanned $unscanned]
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "floorplan check: [llength $failures] failures"
    exit 1
}
puts "floorplan check: clean"
