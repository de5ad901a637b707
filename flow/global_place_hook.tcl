source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/spares.tcl
