# Macro arrangement, read from the layout configuration (flow/config.mk for
# the block, flow/config_2x1.mk for the derivative). The floorplan check
# reads the same variables.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# curve banks in two groups of four macros
# Each bank is a west and an east macro with their pin edges facing the
# channel between them. CURVE_GROUPS gives each group's core edge and its
# place along that edge (west, east, or um from the core's west edge);
# CURVE_ORIENTS gives the orientations of a bank's west and east macro by
# edge. On the south edge R180 and MX put the read data pins at the channel's
# north end; on the north edge MY and R0 put them at its south end, so that
# both face the core's middle. A group on the north edge stands half a micron
# below it, as the statistics macros do, since placement snaps it upwards.
set curves [macros_of fakeram7_64x256]
if {[llength $curves] != 8} { error "expected 8 curve macros, found [llength $curves]" }
lassign [master_size fakeram7_64x256] curve_width curve_height
set channel $::env(CURVE_CHANNEL_UM)
set group_width [expr {4 * $curve_width + 2 * $channel}]
set offsets [list 0 [expr {$curve_width + $channel}] [expr {2 * $curve_width + $channel}] [expr {3 * $curve_width + 2 * $channel}]]
set edge_orients {}
foreach entry $::env(CURVE_ORIENTS) {
    lassign [split $entry :] edge west_orient east_orient
    dict set edge_orients $edge [list $west_orient $east_orient $west_orient $east_orient]
}
if {[llength $::env(CURVE_GROUPS)] != 2} { error "CURVE_GROUPS names [llength $::env(CURVE_GROUPS)] groups, not 2" }
set channels {}
foreach group $::env(CURVE_GROUPS) names [list [lrange $curves 0 3] [lrange $curves 4 7]] {
    lassign [split $group :] edge along
    switch $along {
        west { set group_left $core_left }
        east { set group_left [expr {$core_right - $group_width}] }
        default { set group_left [expr {$core_left + $along}] }
    }
    switch $edge {
        south { set group_bottom $core_bottom }
        north { set group_bottom [expr {$core_top - $curve_height - 0.5}] }
        default { error "curve group edge $edge is neither south nor north" }
    }
    if {![dict exists $edge_orients $edge]} { error "CURVE_ORIENTS has no entry for the $edge edge" }
    foreach name $names offset $offsets orient [dict get $edge_orients $edge] {
        place_macro -macro_name $name -location [list [expr {$group_left + $offset}] $group_bottom] -orientation $orient
    }
    lappend channels [list [expr {$group_left + $curve_width}] $group_bottom] \
        [list [expr {$group_left + 3 * $curve_width + $channel}] $group_bottom]
}

# soft blockages keep logic out of the channels and leave room for buffers
foreach entry $channels {
    lassign $entry channel_left channel_bottom
    set blockage [odb::dbBlockage_create $block \
        [expr {round($channel_left * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
        [expr {round(($channel_left + $channel) * $dbu)}] [expr {round(($channel_bottom + $curve_height) * $dbu)}]]
    $blockage setSoft
}

# histogram and zone grid macros in one row along STATS_EDGE, starting at
# STATS_START (a fraction of the core width from its west edge) with
# STATS_GAP_UM between them, turned STATS_ORIENT (MY: pins facing east)
# On the north edge they stand half a micron below the core edge, because
# placement snaps them upwards to the routing grid.
lassign $::env(STATS_MACROS) stats_edge stats_start stats_gap stats_orient
set north_left [expr {$core_left + $stats_start * ($core_right - $core_left)}]
foreach name [concat [macros_of fakeregfile_128x64] [macros_of fakeram_256x64]] {
    set master_name [[[$block findInst $name] getMaster] getName]
    lassign [master_size $master_name] macro_width macro_height
    switch $stats_edge {
        north { set macro_bottom [expr {$core_top - $macro_height - 0.5}] }
        south { set macro_bottom $core_bottom }
        default { error "statistics macro edge $stats_edge is neither south nor north" }
    }
    place_macro -macro_name $name -location [list $north_left $macro_bottom] -orientation $stats_orient
    set north_left [expr {$north_left + $macro_width + $stats_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-32s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
