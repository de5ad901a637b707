set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# settings
set group_total $::env(SPARE_GROUPS)
set solver_groups $::env(SPARE_SOLVER_GROUPS)
set solver_extra $::env(SPARE_SOLVER_EXTRA)
set reach $::env(SPARE_REACH_UM)
set density_spacing 10.0
set solver_spacing 7.0
set step 3.0
set loads_per_tie 16

# kinds and masters
set masters {
    inv INVx1 nand NAND2x1 nor NOR2x1 aoi AOI22x1 oai OAI22x1 xor XOR2x1 xnor XNOR2x1
    buf HB1xp67 dff DFFHQNx1 tiehi TIEHIx1 tielo TIELOx1
}
set tied_high {nand aoi}

# standard cells in bins of 3 um, from global placement
set columns [expr {int(ceil(($core_right - $core_left) / $step))}]
set lines [expr {int(ceil(($core_top - $core_bottom) / $step))}]
set bins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu - $core_left}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu - $core_bottom}]
    dict incr bins [list [expr {min(int($x / $step), $columns - 1)}] [expr {min(int($y / $step), $lines - 1)}]]
}

# Later steps put cells beside the ports (the clock feeds and the light-source
# cells), so each port counts as a cell too.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu - $core_left}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu - $core_bottom}]
        set column [expr {min(max(int(floor($x / $step)), 0), $columns - 1)}]
        set line [expr {min(max(int(floor($y / $step)), 0), $lines - 1)}]
        dict incr bins [list $column $line]
    }
}

# candidate places
# A group takes about 3 um of two rows. Candidates keep clear of the macros
# and their halos, of the core edge, and of the clock roots and divider gates
# that the tree step fixes at the die centre.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {double([$box xMin]) / $dbu - 2.0}] [expr {double([$box yMin]) / $dbu - 2.0}] \
        [expr {double([$box xMax]) / $dbu + 2.0}] [expr {double([$box yMax]) / $dbu + 2.0}]]
}

# Every bin of the row area is to be reached as well, empty or not, because
# repair moves buffers into gaps after placement (run spares_1).
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set x [expr {$core_left + ($column + 0.5) * $step}]
        set y [expr {$core_bottom + ($line + 0.5) * $step}]
        set in_rows 1
        foreach box $keepouts {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                set in_rows 0
                break
            }
        }
        if {$in_rows && ![dict exists $bins [list $column $line]]} { dict set bins [list $column $line] 0 }
    }
}

set centre_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set centre_y [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]
lappend keepouts [list [expr {$centre_x - 16}] [expr {$centre_y - 4}] [expr {$centre_x + 16}] [expr {$centre_y + 4}]]
set half_width 1.5
set half_height 0.6
set candidates {}
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set x [expr {$core_left + ($column + 0.5) * $step}]
        set y [expr {$core_bottom + ($line + 0.5) * $step}]
        if {$x - $half_width < $core_left + 1 || $x + $half_width > $core_right - 1} continue
        if {$y - $half_height < $core_bottom + 1 || $y + $half_height > $core_top - 1} continue
        set clear 1
        foreach box $keepouts {
            lassign $box left bottom right top
            if {$x + $half_width > $left && $x - $half_width < $right && $y + $half_height > $bottom && $y - $half_height < $top} {
                set clear 0
                break
            }
        }
        if {$clear} { lappend candidates [list $column $line $x $y] }
    }
}

# bins within reach of each candidate
set span [expr {int(ceil($reach / $step))}]
set near_bins [dict create]
foreach candidate $candidates {
    lassign $candidate column line
    set keys {}
    for {set dx -$span} {$dx <= $span} {incr dx} {
        for {set dy -$span} {$dy <= $span} {incr dy} {
            if {hypot($dx, $dy) * $step > $reach} continue
            set key [list [expr {$column + $dx}] [expr {$line + $dy}]]
            if {[dict exists $bins $key]} { lappend keys $key }
        }
    }
    dict set near_bins $candidate $keys
}

# reach: each round takes the candidate that reaches the most bins not yet
# within reach of a group, each bin counted once and once more for each cell
set reached [dict create]
set chosen {}
while {1} {
    set best ""
    set best_score 0
    foreach candidate $candidates {
        set score 0
        foreach key [dict get $near_bins $candidate] {
            if {![dict exists $reached $key]} { incr score [expr {1 + [dict get $bins $key]}] }
        }
        if {$score > $best_score} {
            set best $candidate
            set best_score $score
        }
    }
    if {$best eq ""} break
    lappend chosen $best
    foreach key [dict get $near_bins $best] { dict set reached $key 1 }
}
# a group whose cells all lie within reach of others goes again
set cover [dict create]
foreach candidate $chosen {
    foreach key [dict get $near_bins $candidate] { dict incr cover $key }
}
foreach candidate [lreverse $chosen] {
    set needed 0
    foreach key [dict get $near_bins $candidate] {
        if {[dict get $cover $key] == 1} {
            set needed 1
            break
        }
    }
    if {$needed} continue
    set chosen [lsearch -all -inline -not -exact $chosen $candidate]
    foreach key [dict get $near_bins $candidate] { dict incr cover $key -1 }
}
set reach_count [llength $chosen]
# Global placement leaves a few cells over the macros, which legalization
# moves out. They are counted here and left to the spare check.
set beyond 0
dict for {key count} $bins {
    if {![dict exists $reached $key]} { incr beyond $count }
}
puts "spare groups: $beyond cells beyond reach of every candidate"

# density: the remaining groups go where the cells within reach of a group
# are most, each at least 10 um from the others
set groups_of [dict create]
foreach candidate $chosen {
    foreach key [dict get $near_bins $candidate] { dict incr groups_of $key }
}
while {[llength $chosen] < $group_total - $solver_groups} {
    set best ""
    set best_score 0.0
    foreach candidate $candidates {
        lassign $candidate column line x y
        set apart 1
        foreach other $chosen {
            if {hypot($x - [lindex $other 2], $y - [lindex $other 3]) < $density_spacing} {
                set apart 0
                break
            }
        }
        if {!$apart} continue
        set score 0.0
        foreach key [dict get $near_bins $candidate] {
            set count [expr {[dict exists $groups_of $key] ? [dict get $groups_of $key] : 0}]
            set score [expr {$score + double([dict get $bins $key]) / (1 + $count)}]
        }
        if {$score > $best_score} {
            set best $candidate
            set best_score $score
        }
    }
    if {$best eq ""} { utl::error FLW 532 "spare groups: no room for group [expr {[llength $chosen] + 1}]" }
    lappend chosen $best
    foreach key [dict get $near_bins $best] { dict incr groups_of $key }
}
set density_count [expr {[llength $chosen] - $reach_count}]

# solver groups: nearest the slew-filter registers, 7 um apart
set register_x 0.0
set register_y 0.0
set registers 0
foreach inst [$block getInsts] {
    if {![regexp {^u_solver/(level|ls_code)_[rgb]\[} [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    set register_x [expr {$register_x + double($x) / $dbu}]
    set register_y [expr {$register_y + double($y) / $dbu}]
    incr registers
}
if {$registers == 0} { utl::error FLW 533 "spare groups: no slew-filter registers found" }
set register_x [expr {$register_x / $registers}]
set register_y [expr {$register_y / $registers}]
set ordered [lsort -real -index 0 [lmap candidate $candidates {
    list [expr {hypot([lindex $candidate 2] - $register_x, [lindex $candidate 3] - $register_y)}] $candidate
}]]
set solver_chosen {}
foreach entry $ordered {
    if {[llength $solver_chosen] == $solver_groups} break
    set candidate [lindex $entry 1]
    lassign $candidate column line x y
    set apart 1
    foreach other [concat $chosen $solver_chosen] {
        if {hypot($x - [lindex $other 2], $y - [lindex $other 3]) < $solver_spacing} {
            set apart 0
            break
        }
    }
    if {$apart} { lappend solver_chosen $candidate }
}
if {[llength $solver_chosen] < $solver_groups} { utl::error FLW 534 "spare groups: room for only [llength $solver_chosen] solver groups" }

# groups numbered from west to east
set places {}
foreach candidate $chosen { lappend places [list [lindex $candidate 2] [lindex $candidate 3] base] }
foreach candidate $solver_chosen { lappend places [list [lindex $candidate 2] [lindex $candidate 3] solver] }
set places [lsort -real -index 0 $places]

# create the groups
# The cells stand in two rows around the group's place and are legalized with
# the rest. Inputs are tied through the group's own tie cells, at most 16
# loads each; outputs stay open.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set report [open $::env(REPORTS_DIR)/spare_groups.rpt w]
puts $report [format "%-5s %8s %8s %-6s %s" group x_um y_um mix cells]
set index 0
set xor_kind xnor
foreach place $places {
    lassign $place x y mix
    incr index
    set group [format g%02d $index]
    set xor_kind [expr {$xor_kind eq "xor" ? "xnor" : "xor"}]
    set counts [list inv 2 nand 2 nor 2 aoi 1 oai 1 $xor_kind 1 buf 1 dff 1]
    if {$mix eq "solver"} {
        foreach {kind extra} $solver_extra { dict incr counts $kind $extra }
    }

    # tie loads by level
    set high_loads 0
    set low_loads 0
    dict for {kind count} $counts {
        set inputs 0
        foreach mterm [[$db findMaster [dict get $masters $kind]_ASAP7_75t_L] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs }
        }
        if {$kind in $tied_high} { incr high_loads [expr {$count * $inputs}] } else { incr low_loads [expr {$count * $inputs}] }
    }
    dict set counts tiehi [expr {max(1, int(ceil(double($high_loads) / $loads_per_tie)))}]
    dict set counts tielo [expr {max(1, int(ceil(double($low_loads) / $loads_per_tie)))}]

    # cells side by side, half in each row
    set cells {}
    set width 0
    dict for {kind count} $counts {
        set master [$db findMaster [dict get $masters $kind]_ASAP7_75t_L]
        for {set n 1} {$n <= $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${group}_$kind$n]
            lappend cells [list $kind $inst]
            incr width [$master getWidth]
        }
    }
    set row [expr {int(round(($y * $dbu - [$core yMin]) / $row_height))}]
    set row_y [expr {[$core yMin] + $row * $row_height}]
    set left [expr {int(round($x * $dbu - $width / 4.0))}]
    set position $left
    set filled 0
    foreach cell $cells {
        set inst [lindex $cell 1]
        if {$filled >= $width / 2 && $row_y == [$core yMin] + $row * $row_height} {
            set row_y [expr {$row_y - $row_height}]
            set position $left
        }
        $inst setLocation $position $row_y
        $inst setPlacementStatus PLACED
        incr position [[$inst getMaster] getWidth]
        incr filled [[$inst getMaster] getWidth]
    }

    # tie nets
    set tie_nets {high {} low {}}
    foreach cell $cells {
        lassign $cell kind inst
        if {$kind ni {tiehi tielo}} continue
        set level [expr {$kind eq "tiehi" ? "high" : "low"}]
        set net [odb::dbNet_create $block spare_${group}_${level}[expr {[llength [dict get $tie_nets $level]] + 1}]]
        [$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] connect $net
        dict lappend tie_nets $level $net
    }
    set loads {high 0 low 0}
    foreach cell $cells {
        lassign $cell kind inst
        if {$kind in {tiehi tielo}} continue
        set level [expr {$kind in $tied_high ? "high" : "low"}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            set net [lindex [dict get $tie_nets $level] [expr {[dict get $loads $level] / $loads_per_tie}]]
            $iterm connect $net
            dict incr loads $level
        }
    }

    puts $report [format "%-5s %8.2f %8.2f %-6s %s" $group $x $y $mix \
        [join [lmap {kind count} $counts { format %s:%d $kind $count }] " "]]
}
close $report
global_connect

# Logic spares and tie nets are kept from repair. The flops stay free,
# because a kept flop stops the tree builder, and their tied clock keeps them
# off every tree.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match *_dff* $name]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spare groups: $index groups, $reach_count for reach, $density_count for density, $solver_groups near the solver"
