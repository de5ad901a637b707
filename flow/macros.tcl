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

# curve banks along the south edge
# Each bank is a west macro turned R180 and an east macro mirrored MX, so both
# pin edges face the channel with the read data pins at its north end.
set curves [macros_of fakeram7_64x256]
if {[llength $curves] != 8} { error "expected 8 curve macros, found [llength $curves]" }
lassign [master_size fakeram7_64x256] curve_width curve_height
set channel $::env(CURVE_CHANNEL_UM)
set group_width [expr {4 * $curve_width + 2 * $channel}]
set offsets [list 0 [expr {$curve_width + $channel}] [expr {2 * $curve_width + $channel}] [expr {3 * $curve_width + 2 * $channel}]]
set orients {R180 MX R180 MX}
set channels {}
foreach group_left [list $core_left [expr {$core_right - $group_width}]] names [list [lrange $curves 0 3] [lrange $curves 4 7]] {
    foreach name $names offset $offsets orient $orients {
        place_macro -macro_name $name -location [list [expr {$group_left + $offset}] $core_bottom] -orientation $orient
    }
    lappend channels [expr {$group_left + $curve_width}] [expr {$group_left + 3 * $curve_width + $channel}]
}

# soft blockages keep logic out of the channels and leave room for buffers
foreach channel_left $channels {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($channel_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
        [expr {round(($channel_left + $channel) * $dbu)}] [expr {round(($core_bottom + $curve_height) * $dbu)}]]
    $blockage setSoft
}

# histogram and zone grid along the north edge, pins facing east
# They stand half a micron below the core edge, because placement snaps them
# upwards to the routing grid.
set north_left [expr {$core_left + 0.22 * ($core_right - $core_left)}]
set gap 12.0
foreach name [concat [macros_of fakeregfile_128x64] [macros_of fakeram_256x64]] {
    set master_name [[[$block findInst $name] getMaster] getName]
    lassign [master_size $master_name] macro_width macro_height
    place_macro -macro_name $name -location [list $north_left [expr {$core_top - $macro_height - 0.5}]] -orientation MY
    set north_left [expr {$north_left + $macro_width + $gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-32s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
