set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_count 16
set domain_order {clk_core clk_half clk_quarter pclk}

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_location {block name} {
    lassign [[$block findBTerm $name] getFirstPinLocation] found x y
    return [list $x $y]
}

proc place_near {inst point core} {
    lassign $point x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# clock tree of every scan flop, traced from the clock ports
set domain_of [dict create]
set pending [list [list [[$block findBTerm clk_core] getNet] clk_core] [list [[$block findBTerm pclk] getNet] pclk]]
set visited [dict create]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net domain
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} continue
        if {[string match ICG* [$master getName]]} {
            if {$pin ne "CLK"} continue
            switch -glob -- [plain_name $inst] {
                */u_gate_half/* { set next clk_half }
                */u_gate_quarter/* { set next clk_quarter }
                default { set next $domain }
            }
            lappend pending [list [[$inst findITerm GCLK] getNet] $next]
        } elseif {[$master findMTerm CLK] ne "NULL"} {
            if {$pin ne "CLK"} continue
            if {[dict exists $domain_of $inst] && [dict get $domain_of $inst] ne $domain} {
                utl::error FLW 501 "[plain_name $inst] is clocked by both [dict get $domain_of $inst] and $domain"
            }
            dict set domain_of $inst $domain
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $domain]
                }
            }
        }
    }
}

# scan flops by domain, synchronizer stages kept as pairs
set flops {}
set second_stage [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $domain_of $inst]} { utl::error FLW 502 "[plain_name $inst] is on no clock tree" }
    lappend flops $inst
    if {[regexp {^(.*/u_sync_[^/]+)/q(\$.*)?$} [plain_name $inst] -> prefix]} { dict set second_stage $prefix $inst }
}
set units [dict create]
foreach domain $domain_order { dict set units $domain {} }
foreach inst $flops {
    set name [plain_name $inst]
    if {[regexp {^(.*/u_sync_[^/]+)/q(\$.*)?$} $name]} continue
    set members [list $inst]
    if {[regexp {^(.*/u_sync_[^/]+)/meta(\$.*)?$} $name -> prefix]} {
        if {![dict exists $second_stage $prefix]} { utl::error FLW 503 "$name has no second stage" }
        lappend members [dict get $second_stage $prefix]
    }
    set x 0
    set y 0
    foreach member $members {
        lassign [$member getLocation] member_x member_y
        incr x $member_x
        incr y $member_y
    }
    set point [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    dict lappend units [dict get $domain_of $inst] [list $point $members]
}

# serpentine over 10 um columns from west to east, one clock tree after another
set column_width [expr {10 * $dbu}]
set ordered {}
foreach domain $domain_order {
    set keyed {}
    foreach unit [dict get $units $domain] {
        lassign [lindex $unit 0] x y
        set column [expr {$x / $column_width}]
        set key [expr {$column * 1000000000 + ($column % 2 ? -$y : $y)}]
        lappend keyed [list $key [list $domain {*}$unit]]
    }
    foreach entry [lsort -integer -index 0 $keyed] { lappend ordered [lindex $entry 1] }
}

# equal shares of the flop count, cut at unit boundaries
set total [llength $flops]
set chains {}
set chain {}
set count 0
foreach unit $ordered {
    lappend chain $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= round(double([llength $chains] + 1) * $total / $chain_count) && [llength $chains] < $chain_count - 1} {
        lappend chains $chain
        set chain {}
    }
}
lappend chains $chain

# order each domain segment by nearest neighbour, starting near the scan ports
set stitched {}
set chain_index 0
foreach chain $chains {
    set here [port_location $block "scan_in\[$chain_index\]"]
    set segments {}
    set segment {}
    set segment_domain ""
    foreach unit $chain {
        if {[lindex $unit 0] ne $segment_domain && [llength $segment]} {
            lappend segments [list $segment_domain $segment]
            set segment {}
        }
        set segment_domain [lindex $unit 0]
        lappend segment $unit
    }
    lappend segments [list $segment_domain $segment]

    set ordered_segments {}
    foreach entry $segments {
        lassign $entry domain remaining
        set path {}
        while {[llength $remaining]} {
            set best 0
            set best_distance [distance $here [lindex $remaining 0 1]]
            set position 0
            foreach unit $remaining {
                set candidate [distance $here [lindex $unit 1]]
                if {$candidate < $best_distance} {
                    set best $position
                    set best_distance $candidate
                }
                incr position
            }
            set unit [lindex $remaining $best]
            set remaining [lreplace $remaining $best $best]
            lappend path $unit
            set here [lindex $unit 1]
        }

        # A first synchronizer stage must not take its SI from a port or a
        # lockup, so a pair never opens a segment.
        set position 0
        foreach unit $path {
            if {[llength [lindex $unit 2]] == 1} {
                set path [linsert [lreplace $path $position $position] 0 $unit]
                break
            }
            incr position
        }
        set members {}
        foreach unit $path { lappend members {*}[lindex $unit 2] }
        lappend ordered_segments [list $domain $members]
    }
    lappend stitched $ordered_segments
    incr chain_index
}

# connect the chains
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %6s %10s %7s %8s  %s" chain length inversions lockups wire_um trees]
set lockup_total 0
set chain_index 0
foreach segments $stitched {
    set in_port "scan_in\[$chain_index\]"
    set out_port "scan_out\[$chain_index\]"

    set in_net [[$block findBTerm $in_port] getNet]
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain_index]
    place_near $in_buffer [port_location $block $in_port] $core
    [$in_buffer findITerm A] connect $in_net
    set previous_net [odb::dbNet_create $block scan_in_buffered_$chain_index]
    [$in_buffer findITerm Y] connect $previous_net
    set previous_point [port_location $block $in_port]

    set length 0
    set lockups 0
    set wire 0
    set last_flop ""
    foreach entry $segments {
        lassign $entry domain members
        if {$last_flop ne ""} {
            set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain_index}_$lockups]
            place_near $lockup $previous_point $core
            [$lockup findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
            [$lockup findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block scan_lockup_output_${chain_index}_$lockups]
            [$lockup findITerm Q] connect $previous_net
            incr lockups
        }
        foreach inst $members {
            set scan_in_pin [$inst findITerm SI]
            $scan_in_pin disconnect
            $scan_in_pin connect $previous_net
            set point [$inst getLocation]
            incr wire [distance $previous_point $point]
            set previous_point $point
            set previous_net [[$inst findITerm QN] getNet]
            set last_flop $inst
            incr length
        }
    }

    # the tie cell that held the output low goes
    set out_net [[$block findBTerm $out_port] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain_index]
    place_near $out_buffer $previous_point $core
    [$out_buffer findITerm A] connect $previous_net
    [$out_buffer findITerm Y] connect $out_net

    puts $report [format "%-5d %6d %10d %7d %8.0f  %s" $chain_index $length $length $lockups \
        [expr {double($wire) / $dbu}] [join [lmap entry $segments { format %s:%d [lindex $entry 0] [llength [lindex $entry 1]] }] ,]]
    incr lockup_total $lockups
    incr chain_index
}
close $report

global_connect
puts "scan stitch: $total flops in $chain_count chains, $lockup_total lockup latches"
