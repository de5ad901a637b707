# Scan chains are stitched after global placement, before the clock trees
# exist. Here, with the trees built, each domain segment of each chain is
# ordered by branch of the tree: the flops behind one unit clock gate, or
# under one leaf buffer without a gate, follow each other, and the branches
# follow each other from the latest mean clock arrival to the earliest, so
# that a link between branches launches from a flop clocked no earlier than
# the one that captures it. Lockup latches, segment lengths and the chain
# balance stay.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaves without a unit gate whose mean arrivals lie this close count as
# equally late, and the nearest of them is taken next. Across gates and
# across groups no tolerance applies: on the layout of run signoff_5, links
# between branches of different unit gates whose estimated leads lay within
# the old 5 ps tolerance were the largest share of the links that needed
# hold buffers (run hold_3).
set leaf_tolerance 5.0

# group of a leaf behind a unit clock gate: the net at the gate's clock
# input. A link between gated branches whose gates hang on different nets
# shares less of the clock path, and the derate on the rest cost such links
# about 2 ps more hold slack than links within a group (run hold_3), so
# each group's branches follow each other. Leaves without a unit gate form
# one group, among which the 5 ps tolerance stays.
proc reorder_driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    return [$driver getInst]
}

proc reorder_is_divider_gate {inst} {
    set name [string map {\\ {}} [$inst getName]]
    expr {[string match u_clk_rst/u_gate_* $name]}
}

# unit gate above a leaf, through tree buffers, and the net at its clock input
proc leaf_gate {leaf} {
    set net $leaf
    while {1} {
        set inst [reorder_driver_inst $net]
        if {$inst eq "NULL"} { return [list "" ""] }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[reorder_is_divider_gate $inst]} { return [list "" ""] }
            return [list $inst [[$inst findITerm CLK] getNet]]
        }
        if {![reorder_is_buffer $inst]} { return [list "" ""] }
        set net [[$inst findITerm A] getNet]
    }
}

proc leaf_group {leaf} {
    lassign [leaf_gate $leaf] gate parent
    if {$gate ne ""} { return [list $gate $parent] }
    return [list "" ""]
}

proc reorder_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc reorder_is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

# next element of a chain behind a net, through repair buffers
proc chain_successor {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { return $iterm }
            if {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} { return $iterm }
            if {[string match scan_out_buffer_* [$inst getName]]} { return $iterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [reorder_is_buffer [$iterm getInst]]} {
                lappend pending [reorder_output_net [$iterm getInst]]
            }
        }
    }
    return ""
}

proc inst_point {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

proc point_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# clock arrivals at the register clock pins, by instance name
# Hold is checked at FF, so the order goes by the late arrival of the fast
# scene, which this session holds beside the slow one. The slow arrivals
# missed offsets of up to 3 ps per unit gate against the gate's neighbours
# at FF, where a path holds more wire or fewer cells than theirs (run scan_4).
set order_scene fast
proc scene_arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set text [sta::redirect_string_end]
    set latest ""
    foreach line [split $text \n] {
        if {[regexp {\^\)\s+r\s+[-0-9.]+:([-0-9.]+)} $line -> late] && ($latest eq "" || $late > $latest)} {
            set latest $late
        }
    }
    return $latest
}

set ::register_arrival {}
foreach pin [all_registers -clock_pins] {
    set arrival [scene_arrival $pin $order_scene]
    if {$arrival eq ""} { set arrival [get_property $pin arrival_max_rise] }
    dict set ::register_arrival [get_full_name [get_cells -of_objects $pin]] $arrival
}

proc clock_arrival {inst} {
    dict get $::register_arrival [string map {\\ {}} [$inst getName]]
}

proc plain {inst} { string map {\\ {}} [$inst getName] }

# units by the arrival at their first flop (capture) or last flop (launch)
proc earliest_unit {units} {
    set best ""
    foreach unit $units {
        if {$best eq "" || [clock_arrival [lindex $unit 0]] < [clock_arrival [lindex $best 0]]} { set best $unit }
    }
    return $best
}

proc latest_unit {units} {
    set best ""
    foreach unit $units {
        if {$best eq "" || [clock_arrival [lindex $unit end]] > [clock_arrival [lindex $best end]]} { set best $unit }
    }
    return $best
}

proc earliest_arrival {units} {
    clock_arrival [lindex [earliest_unit $units] 0]
}

proc latest_branch {branches arrivals} {
    set best ""
    foreach branch $branches {
        if {$best eq "" || [dict get $arrivals $branch] > [dict get $arrivals $best]} { set best $branch }
    }
    return $best
}

# A branch's path keeps its first and last unit, and two-opt moves shorten
# the rest: the nearest-neighbour path to a fixed last unit ended with a long
# jump back, and chain wire grew from 30.5 to 36.2 mm (run scan_3).
proc shorten_path {units} {
    set count [llength $units]
    if {$count < 4} { return $units }
    set points [lmap unit $units { inst_point [lindex $unit 0] }]
    for {set pass 0} {$pass < 8} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count - 2} {incr i} {
            lassign [lindex $points [expr {$i - 1}]] ax ay
            lassign [lindex $points $i] bx by
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                lassign [lindex $points $j] cx cy
                lassign [lindex $points [expr {$j + 1}]] dx dy
                set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                if {$gain > 0} {
                    set units [lreplace $units $i $j {*}[lreverse [lrange $units $i $j]]]
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    lassign [lindex $points $i] bx by
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $units
}

# chains as found: segments of flops between the scan input, the lockups and
# the scan output
set chains {}
for {set chain_index 0} {[$block findBTerm "scan_in\[$chain_index\]"] ne "NULL"} {incr chain_index} {
    set input [$block findInst scan_in_buffer_$chain_index]
    set net [reorder_output_net $input]
    set segments {}
    set segment [list $net {}]
    while {1} {
        set iterm [chain_successor $net]
        if {$iterm eq ""} { utl::error FLW 511 "chain $chain_index ends without its scan output" }
        set inst [$iterm getInst]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            lappend segments $segment
            lappend chains [list $chain_index $segments $inst]
            break
        }
        if {[string match DLL* [[$inst getMaster] getName]]} {
            lappend segments $segment
            set net [reorder_output_net $inst]
            set segment [list $net {} $inst]
            continue
        }
        lset segment 1 [concat [lindex $segment 1] [list $inst]]
        set net [[$inst findITerm QN] getNet]
    }
}

# units: a flop, or both stages of a synchronizer
proc chain_units {flops} {
    set units {}
    set index 0
    while {$index < [llength $flops]} {
        set flop [lindex $flops $index]
        set next [lindex $flops [expr {$index + 1}]]
        if {$next ne "" && [regexp {^(.*/u_sync_[^/]+)/meta(\$.*)?$} [plain $flop] -> prefix]
                && [string match $prefix/q* [plain $next]]} {
            lappend units [list $flop $next]
            incr index 2
        } else {
            lappend units [list $flop]
            incr index
        }
    }
    return $units
}

proc source_point {net} {
    set driver [$net getFirstOutput]
    inst_point [$driver getInst]
}

set before_wire 0
set after_wire 0
set before_late 0
set after_late 0
set links 0
set reordered {}
foreach chain $chains {
    lassign $chain chain_index segments out_buffer
    set new_segments {}
    foreach segment $segments {
        set net [lindex $segment 0]
        set flops [lindex $segment 1]
        set units [chain_units $flops]

        set here [source_point $net]
        set previous ""
        foreach unit $units {
            set first [lindex $unit 0]
            incr before_wire [point_distance $here [inst_point $first]]
            if {$previous ne "" && [clock_arrival $previous] < [clock_arrival $first] - $leaf_tolerance} { incr before_late }
            set here [inst_point [lindex $unit end]]
            set previous [lindex $unit end]
        }

        # leaves of the tree and their mean arrivals
        set leaves {}
        foreach unit $units {
            set first [lindex $unit 0]
            dict lappend leaves [[$first findITerm CLK] getNet] $unit
        }

        # A lockup moves to the new last flop of the segment before it.
        set lockup [lindex $segment 2]
        if {$lockup ne ""} {
            $lockup setLocation {*}$last_point
            $lockup setPlacementStatus PLACED
            set here $last_point
        } else {
            set here [source_point $net]
        }
        set order {}

        # A branch is the leaves behind one unit gate, or a leaf without one.
        # Links within a branch share the gate and kept 8.6 ps or more of
        # hold slack at FF with estimated leads down to -6.5 ps (run scan_8),
        # so only the link between two branches needs the launch to be late:
        # each branch is entered at its earliest unit and left at its latest.
        set branches {}
        set group_of_branch {}
        dict for {leaf members} $leaves {
            lassign [leaf_group $leaf] gate group
            set branch [expr {$gate ne "" ? $gate : $leaf}]
            foreach unit $members { dict lappend branches $branch $unit }
            dict set group_of_branch $branch $group
        }
        set branch_arrival {}
        set branches_of_group {}
        dict for {branch members} $branches {
            set sum 0.0
            foreach unit $members { set sum [expr {$sum + [clock_arrival [lindex $unit 0]]}] }
            dict set branch_arrival $branch [expr {$sum / [llength $members]}]
            dict lappend branches_of_group [dict get $group_of_branch $branch] $branch
        }

        # groups from late to early by their latest branch, and within a group
        # the branches from late to early; among leaves without a unit gate,
        # the nearest of the equally late ones
        set group ""
        set exit_arrival ""
        while {[dict size $branches]} {
            set pool {}
            if {$group ne "" && [dict exists $branches_of_group $group]} {
                set pool [dict get $branches_of_group $group]
            }
            if {![llength $pool]} {
                # the latest group whose first unit is no later than the unit
                # just taken, or else the latest group
                set best_group ""
                set best_latest 0
                set best_fits 0
                dict for {candidate group_branches} $branches_of_group {
                    if {![llength $group_branches]} continue
                    set latest [tcl::mathfunc::max {*}[lmap branch $group_branches { dict get $branch_arrival $branch }]]
                    set entry [earliest_arrival [dict get $branches [latest_branch $group_branches $branch_arrival]]]
                    set fits [expr {$exit_arrival ne "" && $entry <= $exit_arrival}]
                    if {$best_group eq "" || ($fits && !$best_fits) || ($fits == $best_fits && $latest > $best_latest)} {
                        set best_group $candidate
                        set best_latest $latest
                        set best_fits $fits
                    }
                }
                set group $best_group
                set pool [dict get $branches_of_group $group]
            }
            set best [latest_branch $pool $branch_arrival]
            if {$group eq ""} {
                set latest [dict get $branch_arrival $best]
                set best_distance -1
                foreach branch $pool {
                    if {[dict get $branch_arrival $branch] < $latest - $leaf_tolerance} continue
                    set entry [earliest_unit [dict get $branches $branch]]
                    set d [point_distance $here [inst_point [lindex $entry 0]]]
                    if {$best_distance < 0 || $d < $best_distance} {
                        set best $branch
                        set best_distance $d
                    }
                }
            }

            # A branch of another group that follows the unit just taken
            # early enough now, but would not follow the chosen branch, is
            # taken first. Left to the end of the segment, such a branch was
            # entered up to 17 ps late (run scan_6).
            if {$exit_arrival ne ""} {
                set chosen_exit [clock_arrival [lindex [latest_unit [dict get $branches $best]] end]]
                set urgent ""
                dict for {branch members} $branches {
                    set entry [earliest_arrival $members]
                    if {$entry > $exit_arrival || $entry <= $chosen_exit} continue
                    if {$urgent eq "" || [dict get $branch_arrival $branch] > [dict get $branch_arrival $urgent]} {
                        set urgent $branch
                    }
                }
                if {$urgent ne ""} { set best $urgent }
            }

            set remaining [dict get $branches $best]
            dict unset branches $best
            set taken_group [dict get $group_of_branch $best]
            set group_pool [dict get $branches_of_group $taken_group]
            set position [lsearch -exact $group_pool $best]
            dict set branches_of_group $taken_group [lreplace $group_pool $position $position]

            # earliest unit first, latest last, the nearest in between
            # The segment opens with the first branch's flop nearest the
            # source, so that no long wire hangs on the scan input buffer or
            # a lockup, and the link out of it stays within the branch. An
            # opening flop from another branch was launched up to 16 ps
            # before the next one (run scan_3).
            set entry [earliest_unit $remaining]
            if {![llength $order]} {
                set opening_distance -1
                foreach unit $remaining {
                    if {[llength $unit] != 1} continue
                    set d [point_distance $here [inst_point [lindex $unit 0]]]
                    if {$opening_distance < 0 || $d < $opening_distance} {
                        set entry $unit
                        set opening_distance $d
                    }
                }
            }
            set remaining [lreplace $remaining [lsearch -exact $remaining $entry] [lsearch -exact $remaining $entry]]
            set exit ""
            if {[llength $remaining]} {
                set exit [latest_unit $remaining]
                set remaining [lreplace $remaining [lsearch -exact $remaining $exit] [lsearch -exact $remaining $exit]]
            }
            set path [list $entry]
            set here [inst_point [lindex $entry end]]
            while {[llength $remaining]} {
                set pick 0
                set pick_distance -1
                set position 0
                foreach unit $remaining {
                    set d [point_distance $here [inst_point [lindex $unit 0]]]
                    if {$pick_distance < 0 || $d < $pick_distance} {
                        set pick $position
                        set pick_distance $d
                    }
                    incr position
                }
                set unit [lindex $remaining $pick]
                set remaining [lreplace $remaining $pick $pick]
                lappend path $unit
                set here [inst_point [lindex $unit end]]
            }
            if {$exit ne ""} { lappend path $exit }
            lappend order {*}[shorten_path $path]
            set here [inst_point [lindex $order end end]]
            set exit_arrival [clock_arrival [lindex $order end end]]
        }

        # A first synchronizer stage must not take its SI from a port or a
        # lockup, so a pair never opens a segment.
        set position 0
        foreach unit $order {
            if {[llength $unit] == 1} {
                set order [linsert [lreplace $order $position $position] 0 $unit]
                break
            }
            incr position
        }

        set here [expr {$lockup ne "" ? $last_point : [source_point $net]}]
        set previous ""
        foreach unit $order {
            set first [lindex $unit 0]
            incr after_wire [point_distance $here [inst_point $first]]
            if {$previous ne "" && [clock_arrival $previous] < [clock_arrival $first] - $leaf_tolerance} { incr after_late }
            set here [inst_point [lindex $unit end]]
            set previous [lindex $unit end]
            incr links
        }
        lappend new_segments [list $net $order [lindex $segment 2]]
        set last_point [inst_point [lindex $order end end]]
    }
    $out_buffer setLocation {*}$last_point
    $out_buffer setPlacementStatus PLACED
    lappend reordered [list $chain_index $new_segments $out_buffer]
}

# connect the new order
# Each SI pin moves to the QN net of its new predecessor. A lockup latch takes
# its D from the new last flop of the segment before it, and the output
# buffer from the last flop of the chain.
set touched {}
foreach chain $reordered {
    lassign $chain chain_index segments out_buffer
    set last_net ""
    foreach segment $segments {
        lassign $segment net order lockup
        if {$lockup ne ""} {
            set data [$lockup findITerm D]
            dict set touched [$data getNet] 1
            $data disconnect
            $data connect $last_net
        }
        set previous_net $net
        foreach unit $order {
            set scan_in [[lindex $unit 0] findITerm SI]
            dict set touched [$scan_in getNet] 1
            $scan_in disconnect
            $scan_in connect $previous_net
            set previous_net [[lindex $unit end] findITerm QN]
            set previous_net [$previous_net getNet]
        }
        set last_net $previous_net
    }
    set data [$out_buffer findITerm A]
    dict set touched [$data getNet] 1
    $data disconnect
    $data connect $last_net
}

# repair buffers left without loads
set removed 0
set pending [dict keys $touched]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![reorder_is_buffer [$driver getInst]]} continue
    set inst [$driver getInst]
    if {[string match scan_* [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} { lappend pending $input_net }
}

puts [format "scan reorder: %d links in %d chains, wire %.0f um before and %.0f um after" $links [llength $reordered] \
    [expr {double($before_wire) / $dbu}] [expr {double($after_wire) / $dbu}]]
puts [format "scan reorder: links launched more than %.0f ps before their capture, %d before and %d after" \
    $leaf_tolerance $before_late $after_late]
puts "scan reorder: $removed repair buffers without loads removed"

# the arrivals this step ordered by, for the comparison with the routed
# layout (flow/hold_causes.tcl)
if {[info exists ::env(REPORTS_DIR)]} {
    set handle [open $::env(REPORTS_DIR)/scan_order_arrivals.tsv w]
    puts $handle "# register\tclock net\tarrival, ps, as the chain order step saw it (late, $order_scene scene, placement parasitics)"
    foreach chain $reordered {
        foreach segment [lindex $chain 1] {
            foreach unit [lindex $segment 1] {
                foreach flop $unit {
                    puts $handle [format "%s\t%s\t%.2f" [plain $flop] [[[$flop findITerm CLK] getNet] getName] [clock_arrival $flop]]
                }
            }
        }
    }
    close $handle
}
