set design_file $::env(LAYOUT_DESIGN)
set sdc_file ""
source [file dirname [info script]]/load.tcl

# spares that the change took, each marked by a region box
# The region exists only in this session, for the picture.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.3 * $dbu)}]
set region [odb::dbRegion_create $block spares_in_use]
set marked 0
foreach name [split $::env(LAYOUT_MARKED) ","] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture: no cell $name" }
    set box [$inst getBBox]
    odb::dbBox_create $region [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    incr marked
}
puts "picture: $marked spares marked"

# Only the nets on the taken spares keep their wires, in this session alone,
# so that the change's wiring shows over the cells' M1 shapes.
set shown {}
foreach name [split $::env(LAYOUT_MARKED) ","] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set shown [$iterm getNet] 1 }
    }
}
foreach net [$block getNets] {
    if {![dict exists $shown $net] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "picture: wires of [dict size $shown] nets shown"
set hidden {
    Layers/M8 Layers/M9
    Nets/Power Nets/Ground {Instances/Physical/Fill cell}
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
lassign $::env(LAYOUT_AREA) x1 y1 x2 y2
save_image -area [list $x1 $y1 $x2 $y2] -width 1600 {*}$options $::env(LAYOUT_IMAGE)
