set design_file $::env(LAYOUT_DESIGN)
set sdc_file ""
source [file dirname [info script]]/load.tcl

save_image -width 1600 $::env(LAYOUT_IMAGE)
