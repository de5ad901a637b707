set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

proc move_to {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc root_mux {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 521 "no root clock mux $name" }
    return $inst
}

# clk_core root at the die centre
set core_mux [root_mux $block u_clk_rst/u_mux_core/u_cell]
move_to $core_mux $centre_x $centre_y

# divider gates and counter beside the root
set step [expr {2 * $dbu}]
set offset 1
set gates {}
foreach name {u_clk_rst/u_gate_half/u_cell u_clk_rst/u_gate_quarter/u_cell} {
    set gate [$block findInst $name]
    move_to $gate [expr {$centre_x + $offset * $step}] $centre_y
    lappend gates $gate
    incr offset
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_clk_rst/core_phase* $name] || [string match u_clk_rst/quarter_seen* $name]} {
        move_to $inst [expr {$centre_x - $offset * $step}] $centre_y
        incr offset
    }
}

# pclk root beside the core root
# scan_clk then reaches both root muxes together in shift, where paths
# between the two trees keep their hold checks.
set pclk_mux [root_mux $block u_clk_rst/u_mux_pclk/u_cell]
move_to $pclk_mux [expr {$centre_x - $offset * $step}] $centre_y

# port feeds
# One strong buffer beside each clock port drives the way to its root mux,
# where the tree builder would put levels of its own. It is kept out of the
# tree. The clk_core feed drives the root mux alone, about 47 um away. As a
# BUFx16f it spent 13.7 uW at TT, and a BUFx6f in its place on the same wires
# took 8.0 uW with 16.2 ps of slew at the mux against 12.6 ps (run tree_4).
foreach {port cell} {clk_core BUFx6f_ASAP7_75t_L pclk BUFx12f_ASAP7_75t_L scan_clk BUFx12f_ASAP7_75t_L} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set x [expr {min(max($x, 2.0), double([$die xMax]) / $dbu - 2.0)}]
    set y [expr {min(max($y, 2.0), double([$die yMax]) / $dbu - 2.0)}]
    set feed [insert_buffer -buffer_cell $cell -net $port -location [list $x $y] \
        -buffer_name clkfeed_$port -net_name clkfeed_$port]
    set_dont_touch [get_cells [get_full_name $feed]]
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $feed]/Y]]
}

# scan_mode select
# Case analysis holds scan_mode, so repair leaves its nets alone. The select
# of both root muxes runs across half the die, and its inverters are made
# strong enough for the slew limit.
foreach iterm [[[$block findBTerm scan_mode] getNet] getITerms] {
    set stage [$iterm getInst]
    foreach next [concat [list $stage] [lmap load [[output_net $stage] getITerms] { $load getInst }]] {
        set master [[$next getMaster] getName]
        if {[regsub {^(INV|BUF)x[1-3]_} $master {\1x4_} stronger]} {
            $next swapMaster [[ord::get_db] findMaster $stronger]
        }
    }
}

detailed_placement

# The tree builder would move the gates and muxes again.
foreach inst [concat [list $core_mux $pclk_mux] $gates] {
    $inst setPlacementStatus FIRM
}
set ::clock_roots [dict create clk_core $core_mux pclk $pclk_mux]

# macro clock pins
# The tree builder would put the memories on a branch of their own, balanced
# apart from the registers. Each macro clock pin has a clock gate of its own,
# which is placed at the pin. The gate's clock input is taken off the clock
# net here and hung on the register tree once it stands.
proc pin_centre {inst pin} {
    set box [[lindex [[[$inst getMaster] findMTerm $pin] getMPins] 0] getBBox]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    $transform apply $box
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_clock]} continue
        set gate [[$net getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            utl::error FLW 522 "[$inst getName] [[$iterm getMTerm] getName] has no clock gate of its own"
        }
        set gate_clock [$gate findITerm CLK]
        set driver [[[$gate_clock getNet] getFirstOutput] getInst]
        move_to $gate {*}[pin_centre $inst [[$iterm getMTerm] getName]]
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName] [$driver getName]]
        $gate_clock disconnect
    }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock gates set aside"
detailed_placement

# double spacing for the trunks
# The width tables of M2 to M7 hold no double width (M2 steps from 0.018 to
# 0.09 um), and the router keeps such wires at the least width, so the rule
# widens the spacing alone.
create_ndr -name clock_trunk -spacing *2
