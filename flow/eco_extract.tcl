# Parasitics of the routed wires for the ECO stage's timing
#
# The router's own extraction read the clock trees and the port loads
# differently from the sign-off: on release 1.6's final layout it put the
# worst hold end at func FF 4.9 ps above the sign-off's, which was the whole
# gap between the ECO's figure and the sign-off's (run eco_signoff_1). So the
# ECO extracts as the sign-off does: the layout is written as DEF, before any
# extraction, and the extraction of flow/extract.tcl runs on it in OpenROAD;
# the timer then reads that SPEF.
#   EXTRACT_CMD  command that runs an OpenROAD script (the script is appended)
set ::eco_extract_script [file join [file normalize [file dirname [info script]]] extract.tcl]
proc eco_extract {spef} {
    if {![info exists ::env(EXTRACT_CMD)] || $::env(EXTRACT_CMD) eq ""} {
        error "EXTRACT_CMD is not set"
    }
    set def [file rootname $spef].def
    write_def $def
    set saved [expr {[info exists ::env(LAYOUT_DESIGN)] ? [list $::env(LAYOUT_DESIGN)] : {}}]
    set ::env(LAYOUT_DESIGN) $def
    set ::env(EXTRACT_SPEF) $spef
    set log [file rootname $spef].extract.log
    if {[catch {exec {*}$::env(EXTRACT_CMD) $::eco_extract_script > $log 2>@1} message]} {
        error "extraction of $def failed: $message (see $log)"
    }
    if {[llength $saved]} { set ::env(LAYOUT_DESIGN) [lindex $saved 0] } else { unset ::env(LAYOUT_DESIGN) }
    if {![file exists $spef]} { error "extraction of $def wrote no $spef" }
    read_spef $spef
}
