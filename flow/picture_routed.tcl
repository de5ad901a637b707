set design_file $::env(LAYOUT_DESIGN)
set sdc_file ""
source [file dirname [info script]]/load.tcl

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
