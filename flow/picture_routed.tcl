set design_file $::env(LAYOUT_DESIGN)
set sdc_file ""
source [file dirname [info script]]/load.tcl

# spare groups, marked by a region box around each
# The region exists only in this session, for the picture.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $spare_boxes $group]} {
        lassign [dict get $spare_boxes $group] left bottom right top
        set bounds [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
            [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
    dict set spare_boxes $group $bounds
}
set margin [expr {2 * $dbu}]
set region [odb::dbRegion_create $block spare_groups]
dict for {group bounds} $spare_boxes {
    lassign $bounds left bottom right top
    odb::dbBox_create $region [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]
}

# logic cells by their M1 shapes and the signal wires on M7
# Fill, the supply mesh and the lower routing layers would cover the cells.
set hidden {
    Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M8 Layers/M9
    Nets/Power Nets/Ground {Instances/Physical/Fill cell}
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(LAYOUT_IMAGE)
