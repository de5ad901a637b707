set design_file $::env(LAYOUT_DESIGN)
set sdc_file ""
source [file dirname [info script]]/load.tcl

# The layout configuration that the macro script reads: flow/config.mk for
# the block, or the derivative's, which includes it and then sets its own
# values. An included file is read where its include line stands, so a later
# setting wins, as in make. Lines continued with a backslash are joined.
set settings {}
proc read_config {path} {
    set handle [open $path]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    foreach line [split $text "\n"] {
        if {[regexp {^\s*include\s+.*?([\w.]+\.mk)\s*$} $line -> included]} {
            read_config [file join [file dirname $path] $included]
        } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set ::settings $name [regsub -all {\s+} $value " "]
        }
    }
}
read_config $::env(LAYOUT_CONFIG)
foreach name {OUTLINE_RATIO UTILIZATION_BAND CURVE_GROUPS CURVE_ORIENTS CURVE_CHANNEL_UM CURVE_GROUP_GAP_UM STATS_MACROS PIN_SPANS
        MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_PLACE_HALO MAX_ROUTING_LAYER UNSCANNED_REGISTERS} {
    if {![dict exists $settings $name]} { puts "FAIL $::env(LAYOUT_CONFIG) does not set $name"; exit 1 }
}

set failures {}
proc fail {text} { lappend ::failures $text }

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline at the configured ratio within 1%
set ratio [expr {$die_width / $die_height}]
set expected_ratio [dict get $settings OUTLINE_RATIO]
if {abs($ratio / $expected_ratio - 1.0) > 0.01} {
    fail [format "outline %.1f x %.1f um is %.3f:1, not %s:1 within 1%%" $die_width $die_height $ratio $expected_ratio]
}

# utilization within the band
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
lassign [dict get $settings UTILIZATION_BAND] band_low band_high
if {$utilization < $band_low || $utilization > $band_high} {
    fail [format "utilization %.1f%%, not within %s to %s%%" $utilization $band_low $band_high]
}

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

# curve banks: two groups of four, each flush with its configured edge, every
# bank's west and east macro in the orientations configured for that edge,
# the channel between them as configured, and the two groups at least
# CURVE_GROUP_GAP_UM apart (a column along the edge or a band across it)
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
set edge_orients {}
foreach entry [dict get $settings CURVE_ORIENTS] {
    lassign [split $entry :] edge west_orient east_orient
    dict set edge_orients $edge [list $west_orient $east_orient]
}
set groups [dict get $settings CURVE_GROUPS]
if {[llength $groups] != 2} { fail "CURVE_GROUPS names [llength $groups] groups, not 2" }
set group_boxes {}
foreach group $groups members [list [lrange $curves 0 3] [lrange $curves 4 7]] {
    set edge [lindex [split $group :] 0]
    if {![dict exists $edge_orients $edge]} { fail "CURVE_ORIENTS has no entry for the $edge edge"; continue }
    lassign [dict get $edge_orients $edge] west_orient east_orient
    foreach {west east} $members {
        lassign $west west_name west_inst
        lassign $east east_name east_inst
        if {[$west_inst getOrient] ne $west_orient} { fail "$west_name is [$west_inst getOrient], not $west_orient" }
        if {[$east_inst getOrient] ne $east_orient} { fail "$east_name is [$east_inst getOrient], not $east_orient" }
        set gap [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
        if {abs($gap - $channel) > 1.0} { fail [format "channel of %s is %.2f um, not %s" $west_name $gap $channel] }
    }
    set box {}
    foreach entry $members {
        lassign $entry name inst
        set bbox [$inst getBBox]
        switch $edge {
            south { if {[$bbox yMin] != [$core yMin]} { fail "$name is not flush with the south core edge" } }
            north {
                # within half a micron of the edge, where placement snaps it
                set below [um [expr {[$core yMax] - [$bbox yMax]}]]
                if {$below < 0 || $below > 0.5} { fail "$name is not flush with the north core edge" }
            }
            default { fail "curve group edge $edge is neither south nor north" }
        }
        if {$box eq {}} {
            set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        } else {
            lassign $box x1 y1 x2 y2
            set box [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
                [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
        }
    }
    lappend group_boxes $box
}
if {[llength $group_boxes] == 2} {
    lassign [lindex $group_boxes 0] ax1 ay1 ax2 ay2
    lassign [lindex $group_boxes 1] bx1 by1 bx2 by2
    set across [um [expr {max($bx1 - $ax2, $ax1 - $bx2)}]]
    set along [um [expr {max($by1 - $ay2, $ay1 - $by2)}]]
    set space [expr {max($across, $along)}]
    if {$space < [dict get $settings CURVE_GROUP_GAP_UM]} {
        fail [format "the curve groups stand %.1f um apart, under %s um" $space [dict get $settings CURVE_GROUP_GAP_UM]]
    }
}

# histogram and grid macros in the configured half of the core, turned as configured
lassign [dict get $settings STATS_MACROS] stats_edge stats_start stats_gap stats_orient
foreach inst $others {
    set bbox [$inst getBBox]
    switch $stats_edge {
        north { set in_band [expr {[$bbox yMin] >= [$core yMin] + 0.5 * [$core dy]}] }
        south { set in_band [expr {[$bbox yMax] <= [$core yMin] + 0.5 * [$core dy]}] }
        default { set in_band 0 }
    }
    if {!$in_band} { fail "[$inst getName] is not in the $stats_edge band" }
    if {[$inst getOrient] ne $stats_orient} { fail "[$inst getName] is [$inst getOrient], not $stats_orient" }
}

# soft blockages over the four channels
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft < 4} { fail "$soft soft placement blockages, not 4 or more" }

# pins by group and edge
set pin_rules [lmap entry [dict get $settings PIN_SPANS] { split $entry : }]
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
