# kit libraries of one corner
# An ICG whose SE is held at 1, as in shift, passes no rising edge through the
# kit's conditional arcs, so the SEQ libraries are read from a copy in the
# work folder without the condition on the GCLK fall arc. Any further
# arguments go to read_liberty, for example -corner.
proc read_kit_liberty {corner vts work args} {
    set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt $vts {
        foreach library [lsort [glob $folder/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
            if {[string match *_SEQ_* $library]} {
                set handle [open $library]
                set text [read $handle]
                close $handle
                set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
                if {$count == 0} { error "no conditional ICG arc in [file tail $library]" }
                file mkdir $work
                set library $work/[file tail $library]
                set handle [open $library w]
                puts -nonewline $handle $text
                close $handle
            }
            read_liberty {*}$args $library
        }
    }
}
