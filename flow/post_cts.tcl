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

# divider gates on the root net
# The tree builder can hang a divider gate on a net of the clk_core tree, as
# it did with u_gate_quarter below the top buffer in the derivative's first
# trials: the divided clock then starts with clk_core's branch, and clk_core
# has no top buffer of its own for the root delay step below. Such a gate is
# fed by the root mux instead. A gate on the root net, or alone behind a
# buffer of its own on it (the block's u_gate_quarter), stays.
set root_net [output_net [dict get $::clock_roots clk_core]]
foreach name {u_clk_rst/u_gate_half/u_cell u_clk_rst/u_gate_quarter/u_cell} {
    set clock_iterm [[$block findInst $name] findITerm CLK]
    set shared 0
    foreach iterm [[$clock_iterm getNet] getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $clock_iterm} { set shared 1 }
    }
    if {[$clock_iterm getNet] ne $root_net && $shared} {
        puts "clock tree: $name moved from [[$clock_iterm getNet] getName] onto the root net"
        $clock_iterm disconnect
        $clock_iterm connect $root_net
        estimate_parasitics -placement
    }
}

# light-source clock at its pin
# ls_clk leaves the clk_core register u_clk_rst/ls_clk_q through an
# inverter, the AND gate with scan_mode and the core reset, and the port's
# output buffer. The timer takes ls_clk's latency through the later of the
# gate's inputs, and on the layout of run signoff_5 that was the core reset:
# from its synchronizer at the die centre through four repair stages to the
# gate, then 170 um to the pin, about 120 ps after the codes at FF
# (run hold_3). These cells, the register and both synchronizer stages
# move to the ls_clk pin once the tree stands, so that the tree itself is
# built as before; the registers then take the clock from the
# nearest clk_core leaf buffer, the ls_clk register is made the strongest flop,
# and the gate's reset input comes straight from the synchronizer, with a
# buffer beside it for the synchronizer's other loads.
proc is_ls_register {inst} {
    string match u_clk_rst/ls_clk_q* [string map {\\ {}} [$inst getName]]
}
# does the register lie within depth cells behind a net
proc reaches_ls_register {net depth} {
    if {$net eq "NULL" || $depth < 0} { return 0 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[is_ls_register $inst]} { return 1 }
    if {[$inst findITerm CLK] ne "NULL"} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [reaches_ls_register [$iterm getNet] [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}
proc ls_clk_path {block} {
    set net [[$block findBTerm ls_clk] getNet]
    set path {}
    while {[reaches_ls_register $net 4]} {
        set inst [[$net getFirstOutput] getInst]
        lappend path $inst
        if {[is_ls_register $inst]} { return $path }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [reaches_ls_register [$iterm getNet] 3]} {
                set net [$iterm getNet]
                break
            }
        }
    }
    utl::error FLW 523 "no path from u_clk_rst/ls_clk_q to the ls_clk port"
}
set ls_cells [ls_clk_path $block]
set ls_gate [lindex $ls_cells 1]
set ls_register [lindex $ls_cells end]
set synchronizer {}
foreach name {u_clk_rst/u_sync_rst_core/u_stage2 u_clk_rst/u_sync_rst_core/u_stage1} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 528 "no core reset synchronizer stage $name" }
    lappend synchronizer $inst
}
set stage2 [lindex $synchronizer 0]

# the gate's input that the synchronizer drives through inverters and
# buffers, and whether it carries the synchronizer's output or its inverse
proc from_synchronizer {net stage} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return -1 }
        set inst [$driver getInst]
        if {$inst eq $stage} { return $inversions }
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return -1
        }
        set net [[$inst findITerm A] getNet]
    }
    return -1
}
set reset_input ""
foreach iterm [$ls_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set inversions [from_synchronizer [$iterm getNet] $stage2]
    if {$inversions >= 0} {
        if {$inversions % 2} { utl::error FLW 529 "the output gate takes the core reset inverted" }
        set reset_input $iterm
    }
}
if {$reset_input eq ""} { utl::error FLW 530 "the output gate takes no input from the core reset synchronizer" }

set box [[lindex [[$block findBTerm ls_clk] getBPins] 0] getBBox]
set ls_x [expr {max(double([$box xMin] + [$box xMax]) / 2, 3.0 * $dbu)}]
set ls_y [expr {double([$box yMin] + [$box yMax]) / 2}]
set offset 0
foreach inst [concat $ls_cells $synchronizer] {
    move_to $inst [expr {$ls_x + $offset * 2 * $dbu}] $ls_y
    incr offset
    set master [[$inst getMaster] getName]
    if {[regsub {^DFFHQNx[12]_} $master {DFFHQNx3_} stronger] || [regsub {^INVx[1-3]_} $master {INVx4_} stronger] || [regsub {^BUFx[1-5]f?_} $master {BUFx6f_} stronger]
            || [regsub {^(AND[2-4])x[12]_} $master {\1x4_} stronger]} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        set master $stronger
    }
    puts "clock tree: [$inst getName] ($master) placed at the ls_clk pin"
}

# the reset input straight from the synchronizer; its other loads behind a
# buffer beside it
set stage2_net [[$stage2 findITerm QN] getNet]
$reset_input disconnect
$reset_input connect $stage2_net
set other_loads {}
foreach iterm [$stage2_net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $reset_input} continue
    lappend other_loads [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}
detailed_placement
lassign [$stage2 getLocation] x y
if {[llength $other_loads]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $other_loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] \
        -buffer_name core_reset_feed -net_name core_reset_feed
}
detailed_placement

# clock pins of the moved registers on the nearest clk_core leaf
set core_leaves [lmap buffer [tree_buffers [dict get $::clock_roots clk_core]] {
    if {![is_leaf $buffer]} continue
    set buffer
}]
foreach inst [list $ls_register {*}$synchronizer] {
    lassign [$inst getLocation] rx ry
    set nearest ""
    set distance 1e12
    foreach buffer $core_leaves {
        lassign [$buffer getLocation] x y
        set d [expr {abs($x - $rx) + abs($y - $ry)}]
        if {$d < $distance} {
            set distance $d
            set nearest $buffer
        }
    }
    # on the leaf itself: one level above it put these registers 24 ps ahead
    # of every other clk_core register at SS and the skew at 81.4 ps on the
    # first layout of the mended netlist, and two levels 93 ps ahead before
    set clock_iterm [$inst findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect [[$nearest findITerm Y] getNet]
    puts [format "clock tree: %s on the output of %s, %.1f um away" [$inst getName] [$nearest getName] [expr {$distance / double($dbu)}]]
}
estimate_parasitics -placement

# macro clock gates onto the register tree
# Each memory gets a buffer of its own beside the nearest leaf buffer, which
# drives the long way to the clock gates at its pins, so that the way loads no
# branch of the tree. It is fed from the net above that leaf here, and its tap
# is chosen once the trunks are sized (macro feed taps below).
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

# A trunk net of clk_core or pclk over the aim is split where its driver is
# already the tree builder's largest buffer (BUFx16f) or its loads span more
# than 150 um along the die, since a larger driver does little for the long
# wire. Its loads are cut in two along the die where the wider group spans
# least, and a copy of the driver, fed from the same net, drives the group
# whose centre lies farther from the driver, from that centre. The driver
# moves halfway towards the centre of the group it keeps; moved all the way,
# it put both long ways on the net above. A net with one group gets a
# repeater halfway to it instead. Nets are split in the first round of each
# pass only. The divided clocks' trunks are sized instead: their split moved
# those domains (core to quarter 114 hold buffers, run hold_3e).
# The copy takes no buffer in front of it. Release 1.6 cut a clk_core trunk
# at its widest gap, which left three memory feeds alone behind the copy and
# a BUFx2, and those curve banks came out 9 to 14 ps after the mean at FF,
# while the ends left on the net above reached 100 ps at SS (run tree_1).
set ::trunk_splits 0
proc split_trunk {net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
    }
    set loads [lsort -integer -index 0 $loads]
    proc centre {group} {
        set sx 0
        set sy 0
        foreach load $group {
            incr sx [lindex $load 0]
            incr sy [lindex $load 1]
        }
        list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    }

    # the cut with the least span of the wider group
    set cut 0
    set least 1e12
    for {set i 1} {$i < [llength $loads]} {incr i} {
        set west [expr {[lindex $loads $i-1 0] - [lindex $loads 0 0]}]
        set east [expr {[lindex $loads end 0] - [lindex $loads $i 0]}]
        if {max($west, $east) < $least} {
            set least [expr {max($west, $east)}]
            set cut $i
        }
    }
    set name clkbuf_split_$::trunk_splits
    set copy_name clknet_split_$::trunk_splits
    incr ::trunk_splits
    set span [expr {[lindex $loads end 0] - [lindex $loads 0 0]}]
    if {[llength $loads] < 2 || $span - $least < 20 * $dbu} {
        lassign [centre $loads] cx cy
        set x [expr {($dx + $cx) / 2.0 / $dbu}]
        set y [expr {($dy + $cy) / 2.0 / $dbu}]
        set repeater [insert_buffer -buffer_cell [[$driver getMaster] getName] -net [$net getName] \
            -location [list $x $y] -buffer_name $name -net_name $copy_name]
        set new_net [output_net [$block findInst [get_full_name $repeater]]]
        assign_ndr -ndr clock_trunk -net [$new_net getName]
        puts "clock tree: trunk [$net getName] repeated by [get_full_name $repeater] halfway to its loads"
        return $new_net
    }
    set groups [list [lrange $loads 0 [expr {$cut - 1}]] [lrange $loads $cut end]]
    set far ""
    set near ""
    set far_distance -1
    foreach group $groups {
        lassign [centre $group] cx cy
        set d [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$d > $far_distance} {
            if {$far ne ""} { set near $far }
            set far $group
            set far_distance $d
        } else {
            set near $group
        }
    }
    lassign [centre $far] cx cy
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block $copy_name]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $far {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    assign_ndr -ndr clock_trunk -net $copy_name
    lassign [centre $near] nx ny
    $driver setLocation [expr {($dx + $nx) / 2}] [expr {($dy + $ny) / 2}]
    puts [format "clock tree: trunk %s split, %s drives %d of its %d loads, the groups span %.1f and %.1f um" \
        [$net getName] $name [llength $far] [llength $loads] \
        [expr {double([lindex $near end 0] - [lindex $near 0 0]) / $dbu}] \
        [expr {double([lindex $far end 0] - [lindex $far 0 0]) / $dbu}]]
    return $copy_net
}

# The split takes the trunks over the slew aim below, and a trunk to a single
# load more than 100 um from its driver: the pclk net to its leaf buffer came
# out at 71.7 ps with the router's extraction where this estimate gave less
# than 60 (run hold_3).
proc long_single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} { return 0 }
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    lassign [[lindex $loads 0] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {abs($x - $dx) + abs($y - $dy) > 100 * $dbu}
}

# A copy fed from a root mux would load the mux itself.
proc fed_by_buffer {inst} {
    set source [[[$inst findITerm A] getNet] getFirstOutput]
    expr {$source ne "NULL" && [is_buffer [$source getInst]]}
}

# the extent of a net's loads along the die, in um
proc load_span {net} {
    set xs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend xs [lindex [[$iterm getInst] getLocation] 0] }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}
}

# trunk nets of clk_core and pclk, from their root muxes through buffers
set split_trunks {}
foreach root [dict values $::clock_roots] {
    dict set split_trunks [output_net $root] 1
    foreach buffer [tree_buffers $root] {
        if {[string match clkbuf_*_leaf* [$buffer getName]]} continue
        dict set split_trunks [output_net $buffer] 1
    }
}

# trunk slew
# The memory feeds load the trunk nets they hang on, and the tree builder
# sized those drivers without them. Any other trunk driver whose ends see
# more than the aim of 70 ps at this estimate is made one size larger, up to
# BUFx24. On the layout of run tree_1, the routed slew at SS with the
# sign-off's extraction came out 1.7 to 15.4 ps under this estimate at the
# 44 buffer inputs estimated over 50 ps, and from 7.5 ps under to 6.6 ps over
# it at the 37 clock gate pins, the most at the gates of the zone-set
# registers. A gate pin is therefore judged at its estimate plus 7 ps. Each
# of the 22 ends over the aim in that run was estimated at 69.2 ps or more,
# and the 14 gate pins among them at 76.2 ps or more by this measure.
set trunk_slew_aim 70.0
set gate_pin_allowance 7.0
set larger {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc worst_end {net allowance} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {[is_gate [$iterm getInst]]} { set slew [expr {$slew + $allowance}] }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}
proc size_trunks {splits} {
    upvar 1 trunk_nets trunk_nets split_trunks split_trunks split_done split_done larger larger \
        trunk_slew_aim trunk_slew_aim gate_pin_allowance gate_pin_allowance
    for {set round 1} {$round <= 3} {incr round} {
        set changed 0
        foreach net $trunk_nets {
            set worst [worst_end $net $gate_pin_allowance]
            set driver [[$net getFirstOutput] getInst]
            set master [[$driver getMaster] getName]
            if {$splits && $round == 1 && [dict exists $split_trunks $net] && ![dict exists $split_done $net]
                    && ([long_single_load $net] || ($worst > $trunk_slew_aim
                    && ($master in {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} || [load_span $net] > 150.0)
                    && [fed_by_buffer $driver]))} {
                puts [format "clock tree: trunk %s at %.1f ps, driven by %s" [$net getName] $worst $master]
                set new_net [split_trunk $net]
                dict set split_done $net 1
                dict set split_done $new_net 1
                lappend trunk_nets $new_net
                incr changed
            } elseif {$worst > $trunk_slew_aim && [dict exists $larger $master]} {
                puts [format "clock tree: trunk %s at %.1f ps, %s made %s" [$net getName] $worst $master [dict get $larger $master]]
                $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
                incr changed
            }
        }
        puts "clock tree: round $round, $changed trunk drivers made larger or split"
        if {!$changed} break
        detailed_placement
        estimate_parasitics -placement
    }
    set worst 0.0
    set at ""
    foreach net $trunk_nets {
        set slew [worst_end $net $gate_pin_allowance]
        if {$slew > $worst} {
            set worst $slew
            set at [$net getName]
        }
    }
    puts [format "clock tree: worst trunk end %.1f ps on %s, gate pins with their allowance" $worst $at]
}
set split_done {}
set core_before [mean_arrival clk_core]
set built_masters {}
foreach net $trunk_nets {
    set driver [[$net getFirstOutput] getInst]
    dict set built_masters [$driver getName] [[$driver getMaster] getName]
}
size_trunks 1

# macro feed taps
# Each feed is tapped where its memory comes nearest to feed_aim from the
# mean of its domain at this estimate: on the net above its leaf, or a level
# higher. In release 1.5 the memories sat 2 to 21 ps ahead of their domain's
# mean at SS. A later tap is never taken, because the macro inputs need hold
# against the macro clock.
set feed_aim -10.0
set retapped 0
foreach entry $feeds {
    lassign $entry macro pin at_leaf nearest
    set macro_pin [get_pins [string map {\\ {}} $macro]/$pin]
    set clock [get_name [lindex [get_property $macro_pin clocks] 0]]
    set offset [expr {[arrival $macro_pin] - [mean_arrival $clock]}]
    set input [[$block findInst $at_leaf] findITerm A]
    set tap [$input getNet]
    set parent [$tap getFirstOutput]
    if {$parent ne "NULL" && [is_buffer [$parent getInst]]} {
        $input disconnect
        $input connect [[[$parent getInst] findITerm A] getNet]
        estimate_parasitics -placement
        set higher [expr {[arrival $macro_pin] - [mean_arrival $clock]}]
        if {abs($higher - $feed_aim) < abs($offset - $feed_aim)} {
            puts [format "clock tree: %s tapped a level higher, %.1f ps from the mean on the net above its leaf" $macro $offset]
            set offset $higher
            incr retapped
        } else {
            $input disconnect
            $input connect $tap
            estimate_parasitics -placement
        }
    }
    puts [format "clock tree: %s at %.1f ps, %.1f ps from the mean of %s" $macro [arrival $macro_pin] $offset $clock]
}
# The feeds moved a level higher load the nets above, which may now need a
# split of their own.
if {$retapped} { size_trunks 1 }
detailed_placement
estimate_parasitics -placement

# macro feed sizes
# A feed drives the clock gates at its memory, and a BUFx12f on a curve
# bank's feed spent 3.1 uW of internal power at TT (run int1). Each
# clk_core feed takes the smallest buffer whose gate pins stay within the
# trunk aim with their allowance. The taps above are chosen with the BUFx12f,
# so the smaller feed can only bring its memory later. The clk_half feeds
# keep the BUFx12f: their memories are clocked only 2 to 6 ps ahead of the
# registers that launch their inputs, and with smaller feeds the macro input
# hold buffers rose from 13 to 65 (run tree_4).
set feed_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set unsized {}
foreach entry $feeds {
    lassign $entry macro pin at_leaf
    set macro_pin [get_pins [string map {\\ {}} $macro]/$pin]
    if {[get_name [lindex [get_property $macro_pin clocks] 0]] eq "clk_core"} {
        lappend unsized [$block findInst $at_leaf]
    }
}
foreach size $feed_sizes {
    set tried {}
    foreach feed $unsized {
        lappend tried $feed [[$feed getMaster] getName]
        $feed swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
    set unsized {}
    foreach {feed master} $tried {
        set slew [worst_end [output_net $feed] $gate_pin_allowance]
        if {$slew > $trunk_slew_aim} {
            $feed swapMaster [[ord::get_db] findMaster $master]
            lappend unsized $feed
        } else {
            puts [format "clock tree: feed %s made %s, gate pins at %.1f ps with their allowance" [$feed getName] $size $slew]
        }
    }
}
detailed_placement
estimate_parasitics -placement

# trunk drivers given back
# A driver made larger above may no longer need its size once the split
# copies, the taps and the smaller feeds are in place: the copy
# clkbuf_split_2 kept the BUFx16f of its driver for three loads at 13.9 ps
# (run int1). Every trunk driver above the size the tree builder gave it
# (BUFx6f for a copy or repeater) steps down one size at a time while its
# ends stay within give_back_aim, so the branch below moves little. Given
# back up to the aim itself, the clk_core top net and the clk_half net above
# the u_hist and u_zone memories went to 64 and 68 ps, and the hold buffers
# rose from 165 to 217 (run tree_4). A step is undone if any other trunk end
# goes over the aim, because a slower input slew reaches the nets below: the
# BUFx24 of the u_icg1 gates went from 69.9 to 77.2 ps when the drivers
# above it were given back together in that run.
set give_back_aim 60.0
proc trunks_over_aim {} {
    upvar 1 trunk_nets trunk_nets gate_pin_allowance allowance trunk_slew_aim aim
    set over {}
    foreach net [lsort -unique $trunk_nets] {
        if {[worst_end $net $allowance] > $aim} { lappend over [$net getName] }
    }
    return $over
}
set ladder {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set over [trunks_over_aim]
set given_back 1
while {$given_back} {
    set given_back 0
    foreach net [lsort -unique $trunk_nets] {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        set floor BUFx6f_ASAP7_75t_L
        if {[dict exists $built_masters [$driver getName]]} { set floor [dict get $built_masters [$driver getName]] }
        set index [lsearch $ladder $master]
        if {$index <= 0 || $index <= [lsearch $ladder $floor]} continue
        $driver swapMaster [[ord::get_db] findMaster [lindex $ladder $index-1]]
        estimate_parasitics -placement
        set slew [worst_end $net $gate_pin_allowance]
        set now [trunks_over_aim]
        set new_over 0
        foreach name $now {
            if {$name ni $over} { incr new_over }
        }
        if {$slew > $give_back_aim || $new_over} {
            $driver swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            puts [format "clock tree: trunk %s kept at %s, %.1f ps on its own ends and %d other nets over the aim as %s" \
                [$net getName] $master $slew $new_over [lindex $ladder $index-1]]
        } else {
            puts [format "clock tree: trunk %s at %.1f ps, %s made %s" [$net getName] $slew $master [lindex $ladder $index-1]]
            set over $now
            incr given_back
        }
    }
}
size_trunks 0
detailed_placement
estimate_parasitics -placement

# clk_core root delay
# The split trunks and larger drivers bring the clk_core registers earlier
# than the tree builder balanced them against the divided clocks, and the
# crossing step would then delay the registers of every core to quarter pair
# one by one (39 in the tree step of run tree_2b). Delay buffers in front
# of the clk_core tree's top buffer give back the mean arrival it had before
# the trunk step.
set core_top ""
foreach iterm [[output_net [dict get $::clock_roots clk_core]] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
    set gated 0
    foreach buffer [concat [list $inst] [tree_buffers $inst]] {
        foreach load [[output_net $buffer] getITerms] {
            if {[$load isInputSignal] && [string match u_clk_rst/u_gate_* [string map {\\ {}} [[$load getInst] getName]]]} {
                set gated 1
            }
        }
    }
    if {!$gated} { set core_top $inst }
}
if {$core_top eq ""} {
    foreach iterm [[output_net [dict get $::clock_roots clk_core]] getITerms] {
        if {[$iterm isInputSignal]} {
            puts "clock tree: root mux load [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
            if {[is_buffer [$iterm getInst]]} {
                foreach buffer [concat [list [$iterm getInst]] [tree_buffers [$iterm getInst]]] {
                    foreach load [[output_net $buffer] getITerms] {
                        if {[$load isInputSignal] && ![is_buffer [$load getInst]]} {
                            set name [string map {\\ {}} [[$load getInst] getName]]
                            if {[string match u_clk_rst/* $name]} { puts "clock tree:   [$buffer getName] drives $name" }
                        }
                    }
                }
            }
        }
    }
    utl::error FLW 531 "no clk_core buffer below the root mux"
}
lassign [$core_top getLocation] x y
set core_delays 0
while {[mean_arrival clk_core] < $core_before - 5.0 && $core_delays < 3} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [string map {\\ {}} [$core_top getName]]/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkdelay_core_$core_delays -net_name clkdelay_core_$core_delays
    incr core_delays
    detailed_placement
    estimate_parasitics -placement
}
puts [format "clock tree: %d buffers above %s, clk_core mean arrival %.1f ps against %.1f ps before the trunk step" \
    $core_delays [$core_top getName] [mean_arrival clk_core] $core_before]

# light-source codes
# The codes and ls_strobe leave clk_quarter registers and ls_clk a clk_core
# register, so their clock paths part at the root, and the constraints check
# the codes against ls_clk at the pins with a minimum output delay of 0. The
# timer takes ls_clk's latency through the later of its two inputs at the
# output gate, the register and the core reset synchronizer, so both were
# placed at the ls_clk pin above. The code registers are then clocked later
# than their leaves by delay buffers, by up to code_lag ps at the slow
# corner, which their data inputs can take (run hold_3).
set code_lag 60.0
set code_registers {}
foreach path [find_timing_paths -to [get_ports {ls_strobe ls_code_*}] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    lappend code_registers [get_full_name [get_cells -of_objects $start]]
}
set code_registers [lsort -unique $code_registers]
if {[llength $code_registers] != 37} { utl::error FLW 527 "[llength $code_registers] code registers found, 37 expected" }
set code_leaves {}
foreach name $code_registers {
    dict lappend code_leaves [[[$block findInst $name] findITerm CLK] getNet] $name/CLK
}
set code_before [lmap name $code_registers { arrival [get_pins $name/CLK] }]
set count 0
dict for {leaf pins} $code_leaves {
    set before [tcl::mathfunc::min {*}[lmap pin $pins { arrival [get_pins $pin] }]]
    set at $before
    while {$at - $before < $code_lag - 15.0 && $count < 12} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
            -buffer_name clklag_code_$count -net_name clklag_code_$count
        incr count
        detailed_placement
        estimate_parasitics -placement
        set at [tcl::mathfunc::min {*}[lmap pin $pins { arrival [get_pins $pin] }]]
    }
}
set code_after [lmap name $code_registers { arrival [get_pins $name/CLK] }]
puts [format "clock tree: %d code registers on %d leaves, %d delay buffers, clock pins from %.1f to %.1f ps before and %.1f to %.1f ps after" \
    [llength $code_registers] [dict size $code_leaves] $count \
    [tcl::mathfunc::min {*}$code_before] [tcl::mathfunc::max {*}$code_before] \
    [tcl::mathfunc::min {*}$code_after] [tcl::mathfunc::max {*}$code_after]]

# solver read data
# The read-data registers behind the unit gates u_hist/u_icg_read and
# u_zone/u_icg_read take macro read data and drive the solver's clk_quarter
# registers by direct wires, a zero-cycle hold check with 1,778 ps of setup.
# In run signoff_5 they were clocked 3 to 9 ps before those registers at FF,
# and 162 hold buffers padded the paths. Each gate's clock input gets delay
# buffers until its earliest register is estimated at least read_lag ps
# after the latest register it drives, within the crossing aim at SS
# (run hold_3). No other crossing group moves.
set read_lag 15.0
set read_skew_limit 50.0
proc gate_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend nets [output_net $inst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [string map {\\ {}} [$inst getName]]
            }
        }
    }
    return $found
}
foreach gate_name {u_hist/u_icg_read/u_cell u_zone/u_icg_read/u_cell} {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} { utl::error FLW 524 "no unit gate $gate_name" }
    set registers [gate_registers $gate]
    set captures {}
    foreach path [find_timing_paths -from [get_cells $registers] -to [get_clocks clk_quarter] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        lappend captures [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"]
    }
    if {![llength $captures]} { utl::error FLW 525 "$gate_name drives no clk_quarter register" }
    set count 0
    while {1} {
        set launch [lsort -real [lmap name $registers { arrival [get_pins $name/CLK] }]]
        set capture [lsort -real [lmap pin $captures { arrival $pin }]]
        set lag [expr {[lindex $launch 0] - [lindex $capture end]}]
        set skew [expr {[lindex $launch end] - [lindex $capture 0]}]
        if {$lag >= $read_lag || $count >= 6} break
        # the next buffer must keep the crossing within its limit
        if {$skew + 15.0 > $read_skew_limit} break
        set unit [lindex [split $gate_name /] 0]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $gate_name/CLK] \
            -buffer_name clklag_${unit}_$count -net_name clklag_${unit}_$count
        incr count
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "clock tree: %s, %d delay buffers, %d registers from %.1f ps, %d clk_quarter ends to %.1f ps, lag %.1f ps, widest skew %.1f ps" \
        $gate_name $count [llength $registers] [lindex $launch 0] [llength $captures] [lindex $capture end] $lag $skew]
}

# curve writes
# The solver's clk_quarter registers that hold a curve write drive the write
# registers behind u_curve/u_icg_write through one inverter, a zero-cycle hold
# check with 3,556 ps of setup. In release 1.3 the 204 paths had 6 ps of hold
# slack at FF. On the first layout with spare cells the write registers came
# 7 to 14 ps later against them, and 211 hold buffers padded the paths. Each
# leaf of the solver's registers gets up to two BUFx4 in front of their
# clock pins until its earliest register is estimated at least write_lag ps
# after the latest write register. Their own data inputs can take that
# delay (33 ps of hold slack at FF, run spares_1). A BUFx2 added 38 ps
# at SS on a leaf of 22 registers, but its slew of 61 to 63 ps at TT broke
# the clock slew limit of 60 ps. The BUFx4 served leaves of up to 37
# registers in the block (76.6 ps at SS, 53.4 ps at TT, run hold_17); on the
# derivative's leaves of 40 more spread registers it gave up to 95.6 ps at SS
# and 66.2 ps at TT (run signoff_2x1_1). A layout that sets
# CLOCK_WRITE_LAG_CELL gets that cell at the registers, and each further
# delay buffer, a BUFx4, goes in front of the first, up to
# CLOCK_WRITE_LAG_MAX on a leaf: a BUFx6f alone at the pins, two on a leaf,
# fell 31 ps short of the lag, and the ECO then padded the write paths with
# over 300 hold buffers (run tree_2x1_2).
set write_lag [expr {[info exists ::env(CLOCK_WRITE_LAG_PS)] ? $::env(CLOCK_WRITE_LAG_PS) : 10.0}]
set write_lag_upstream [info exists ::env(CLOCK_WRITE_LAG_CELL)]
set write_lag_cell [expr {$write_lag_upstream ? $::env(CLOCK_WRITE_LAG_CELL) : "BUFx4_ASAP7_75t_L"}]
set write_lag_max [expr {[info exists ::env(CLOCK_WRITE_LAG_MAX)] ? $::env(CLOCK_WRITE_LAG_MAX) : 2}]
set write_gate [$block findInst u_curve/u_icg_write/u_cell]
if {$write_gate eq "NULL"} { utl::error FLW 528 "no unit gate u_curve/u_icg_write/u_cell" }
set write_registers [gate_registers $write_gate]
set write_sources {}
foreach path [find_timing_paths -from [get_clocks clk_quarter] -to [get_pins [lmap name $write_registers { format %s/D $name }]] \
        -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    dict set write_sources [get_full_name [get_cells -of_objects $start]] 1
}
if {![dict size $write_sources]} { utl::error FLW 529 "no clk_quarter register drives the curve write registers" }
set write_leaves {}
foreach name [dict keys $write_sources] {
    dict lappend write_leaves [[[$block findInst $name] findITerm CLK] getNet] $name/CLK
}
set capture_latest [tcl::mathfunc::max {*}[lmap name $write_registers { arrival [get_pins $name/CLK] }]]
set count 0
set launch_before [tcl::mathfunc::min {*}[lmap name [dict keys $write_sources] { arrival [get_pins $name/CLK] }]]
dict for {leaf pins} $write_leaves {
    set before [tcl::mathfunc::min {*}[lmap pin $pins { arrival [get_pins $pin] }]]
    set at $before
    set added 0
    set first ""
    while {$at - $capture_latest < $write_lag && $added < $write_lag_max} {
        if {$write_lag_upstream && $first ne ""} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $first/A] \
                -buffer_name clklag_write_$count -net_name clklag_write_$count
        } else {
            set inserted [insert_buffer -buffer_cell $write_lag_cell -load_pins $pins \
                -buffer_name clklag_write_$count -net_name clklag_write_$count]
            set first [get_full_name $inserted]
        }
        incr added
        incr count
        detailed_placement
        estimate_parasitics -placement
        set at [tcl::mathfunc::min {*}[lmap pin $pins { arrival [get_pins $pin] }]]
    }
}
set capture_latest [tcl::mathfunc::max {*}[lmap name $write_registers { arrival [get_pins $name/CLK] }]]
set launch_after [tcl::mathfunc::min {*}[lmap name [dict keys $write_sources] { arrival [get_pins $name/CLK] }]]
puts [format "clock tree: curve writes, %d solver registers on %d leaves, %d delay buffers, earliest from %.1f to %.1f ps, %d write registers to %.1f ps" \
    [dict size $write_sources] [dict size $write_leaves] $count $launch_before $launch_after [llength $write_registers] $capture_latest]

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

# Lockup latches are left out: the chain order step below places them again,
# and a buffer set beside one here ended 113 um from it, with 82 ps of slew
# at TT (run spares_1).
proc clock_pin {pin} {
    if {[get_property $pin is_port]} { return "" }
    if {[is_memory $pin]} { return "" }
    if {[string match scan_lockup_* [get_full_name [get_cells -of_objects $pin]]]} { return "" }
    return [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
}

# crossing skew, slow corner
# Each worst path between the core and divided clocks is held to 60 ps of
# skew, against the limit of 80. The earlier register of a pair over it gets
# a buffer in front of its clock pin, placed beside the register.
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
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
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

# A scan link from the ls_clk register would load the register's output on
# its way to the ls_clk pin, so a buffer beside the register drives any such
# link. The register is in UNSCANNED_REGISTERS, so this finds no link.
set ls_output [$ls_register findITerm QN]
set link_pins {}
foreach iterm [[$ls_output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend link_pins [string map {\\ {}} [[$iterm getInst] getName]]/SI
    }
}
if {[llength $link_pins]} {
    lassign [$ls_register getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $link_pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_link_ls_clk -net_name scan_link_ls_clk
    puts "clock tree: scan link from the ls_clk register buffered"
}
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LTM_SDC)
# Setup only: hold is repaired in the ECO stage, one corner at a time.
repair_timing_helper -setup
# Power recovery on the paths with setup slack to spare. On the layout of the
# block's grade, constrained at 889 ps, recovery down to 60 ps of estimated
# setup slack brought the power at TT from 47.87 to 47.80 mW (run hold_3),
# and that layout's sign-off read +81 ps at SS against the 60 ps estimate
# (run signoff_8). Release 1.6 is constrained at 800 ps, where the aim is
# +20 ps at SS and the block's grade needs +60 ps at 889 ps, which any path
# with 0 ps or more at 800 ps has (its period is 89 ps longer). The margin
# is the aim plus 20 ps, the largest gap seen between this estimate and the
# sign-off, in case the gap turns the other way at the faster clock.
repair_timing -recover_power 100 -setup_margin 40
detailed_placement
