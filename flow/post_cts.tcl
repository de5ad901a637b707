set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

# buffers of the tree below a clock driver, down to the first register or gate
proc tree_buffers {driver} {
    set found {}
    set nets [list [output_net $driver]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend found $inst
                lappend nets [output_net $inst]
            }
        }
    }
    return $found
}

proc is_gate {inst} {
    regexp {^ICG} [[$inst getMaster] getName]
}

# a leaf buffer drives register clock pins
proc is_leaf {buffer} {
    foreach iterm [[output_net $buffer] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_buffer $inst] && ![is_gate $inst]} { return 1 }
    }
    return 0
}

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

set ::memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend ::memories [[$inst getMaster] getName] }
}

proc is_memory {pin} {
    expr {[get_property [get_cells -of_objects $pin] ref_name] in $::memories}
}

# register clock pins of one clock and their arrivals
proc register_arrivals {clock} {
    set found {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
        if {[is_memory $pin]} continue
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
        lappend found [arrival $pin]
    }
    return $found
}

proc mean_arrival {clock} {
    set times [register_arrivals $clock]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# macro clock gates onto the register tree
# Each memory gets a buffer of its own beside the nearest leaf buffer, which
# drives the long way to the clock gates at its pins, so that the way loads no
# branch of the tree. It is fed from the net above that leaf, or from a level
# higher where the memory would otherwise be clocked late.
set macros {}
foreach entry $::macro_clock_pins {
    lassign $entry macro pin gate driver
    dict lappend macros [list $macro $driver] [list $pin $gate]
}
set leaves {}
dict for {key gates} $macros {
    set driver [lindex $key 1]
    if {![dict exists $leaves $driver]} {
        dict set leaves $driver [lmap buffer [tree_buffers [$block findInst $driver]] {
            if {![is_leaf $buffer]} continue
            set buffer
        }]
    }
}
set feeds {}
dict for {key gates} $macros {
    lassign $key macro driver
    set inst [$block findInst $macro]
    lassign [pin_centre $inst [lindex $gates 0 0]] pin_x pin_y

    set nearest ""
    set distance 1e12
    foreach buffer [dict get $leaves $driver] {
        lassign [$buffer getLocation] x y
        set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $buffer
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set load_pins {}
    foreach entry $gates {
        set gate [$block findInst [lindex $entry 1]]
        [$gate findITerm CLK] connect $feed
        lappend load_pins [string map {\\ {}} [$gate getName]]/CLK
    }
    set name [string map {\\/ _ / _} $macro]
    lassign [$nearest getLocation] x y
    set at_leaf [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load_pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_${name}_leaf -net_name clknet_${name}_leaf]
    lappend feeds [list $macro [lindex $gates 0 0] [get_full_name $at_leaf] $nearest]
    puts [format "clock tree: %s beside %s, %.1f um from its pin" $macro [$nearest getName] [expr {$distance / double($dbu)}]]
}

detailed_placement
estimate_parasitics -placement
foreach entry $feeds {
    lassign $entry macro pin at_leaf nearest
    set macro_pin [get_pins [string map {\\ {}} $macro]/$pin]
    set clock [get_name [lindex [get_property $macro_pin clocks] 0]]
    set late [expr {[arrival $macro_pin] - [mean_arrival $clock]}]
    set parent [[[$nearest findITerm A] getNet] getFirstOutput]
    if {$late > 15.0 && $parent ne "NULL" && [is_buffer [$parent getInst]]} {
        set input [$block findInst $at_leaf]
        [$input findITerm A] disconnect
        [$input findITerm A] connect [[[$parent getInst] findITerm A] getNet]
        estimate_parasitics -placement
    }
    puts [format "clock tree: %s at %.1f ps, %.1f ps from the mean of %s" $macro [arrival $macro_pin] \
        [expr {[arrival $macro_pin] - [mean_arrival $clock]}] $clock]
}

# trunk rule on clock nets that reach no register
set trunks 0
set trunk_nets {}
set pending {}
foreach root [dict values $::clock_roots] {
    lappend pending [output_net $root]
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    set trunk 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] || ([is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
            lappend pending [output_net $inst]
        } else {
            set trunk 0
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend trunk_nets $net
        incr trunks
    }
}
puts "clock tree: $trunks trunk nets on the double rule"

detailed_placement
estimate_parasitics -placement

# trunk slew
# The memory feeds load the trunk nets they hang on, and the tree builder
# sized those drivers without them. A trunk driver whose ends see more than
# 60 ps at this estimate, 10 ps under the tree's aim because the routed wires
# come out slower, is made one size larger.
set larger {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
for {set round 1} {$round <= 3} {incr round} {
    set upsized 0
    foreach net $trunk_nets {
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {$worst > 60.0 && [dict exists $larger $master]} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
            incr upsized
        }
    }
    puts "clock tree: round $round, $upsized trunk drivers made larger"
    if {!$upsized} break
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# the port behind an input pin, through buffers
proc source_port {iterm} {
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# pclk root delay
# In shift both trees carry scan_clk, and the functional paths between them
# keep their hold checks there. The pclk root is delayed so that both trees
# reach their registers together in shift. A clock on scan_clk, for the moment,
# measures how it reaches the two root muxes against their own clocks.
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_probe -period 5000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set shift_extra {}
dict for {clock root} $::clock_roots {
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [string map {\\ {}} [$root getName]]/[[$iterm getMTerm] getName]]
        switch [source_port $iterm] {
            scan_clk { dict set scan_at $clock [arrival $pin] }
            clk_core - pclk { dict set own_at $clock [arrival $pin] }
        }
    }
    dict set shift_extra $clock [expr {[dict get $scan_at $clock] - [dict get $own_at $clock]}]
}
delete_clock [get_clocks scan_probe]
set_case_analysis 0 [get_ports scan_clk]

set pclk_root [dict get $::clock_roots pclk]
set aim [expr {[mean_arrival clk_core] + [dict get $shift_extra clk_core] - [dict get $shift_extra pclk]}]
set delays 0
lassign [$pclk_root getLocation] x y
while {[mean_arrival pclk] < $aim - 10.0 && $delays < 12} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[output_net $pclk_root] getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkdelay_pclk -net_name clkdelay_pclk
    incr delays
    detailed_placement
    estimate_parasitics -placement
}
puts [format "clock tree: scan_clk reaches the roots %.1f ps (clk_core) and %.1f ps (pclk) after their own clocks" \
    [dict get $shift_extra clk_core] [dict get $shift_extra pclk]]
puts [format "clock tree: %d buffers at the pclk root, mean arrival %.1f ps against an aim of %.1f ps" \
    $delays [mean_arrival pclk] $aim]

proc clock_pin {pin} {
    if {[get_property $pin is_port]} { return "" }
    if {[is_memory $pin]} { return "" }
    return [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
}

# crossing skew, slow corner
# Each worst path between the core and divided clocks is held to 60 ps of
# skew, against the limit of 80. The earlier register of a pair over it gets
# a buffer in front of its clock pin.
set skew_aim 60
set divided {clk_core clk_half clk_quarter}
proc crossing_pairs {clocks} {
    set pairs {}
    foreach from $clocks {
        foreach to $clocks {
            if {$from eq $to} continue
            foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 20000 -endpoint_path_count 1] {
                set launch [clock_pin [get_property $path startpoint]]
                set capture [clock_pin [get_property $path endpoint]]
                if {$launch eq "" || $capture eq ""} continue
                lappend pairs [list $from $to $launch $capture]
            }
        }
    }
    return $pairs
}

set delayed 0
for {set round 1} {$round <= 3} {incr round} {
    set worst {}
    set late {}
    foreach pair [crossing_pairs $divided] {
        lassign $pair from to launch capture
        set skew [expr {[arrival $capture] - [arrival $launch]}]
        set key [lsort [list $from $to]]
        if {![dict exists $worst $key] || abs($skew) > [dict get $worst $key]} { dict set worst $key [expr {abs($skew)}] }
        if {abs($skew) > $skew_aim} {
            dict set late [get_full_name [expr {$skew > 0 ? $launch : $capture}]] 1
        }
    }
    dict for {key value} $worst {
        puts [format "clock tree: round %d, crossing %s worst skew %.1f ps" $round [join $key " and "] $value]
    }
    if {![dict size $late]} break
    foreach pin [dict keys $late] {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
            -buffer_name clkskew_$delayed -net_name clkskew_$delayed
        incr delayed
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "clock tree: $delayed crossing registers delayed"

# insertion and skew by domain, slow corner
foreach clock [concat $divided pclk] {
    set times [lsort -real [register_arrivals $clock]]
    puts [format "clock tree: %-12s %5d registers, insertion %.1f to %.1f ps, skew %.1f ps" $clock [llength $times] \
        [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

source [file join [file dirname [info script]] scan_reorder.tcl]
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LTM_SDC)
# Setup only: hold is repaired in the ECO stage, one corner at a time.
repair_timing_helper -setup
detailed_placement
