# whole-layout check of a routed database, without routing
# The router's check mode reports every violation of the routed layout, held
# wires and new ones alike, in its DRC report.
proc routing_violations {report bottom top} {
    detailed_route -check_only -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top
    set handle [open $report]
    set count [llength [regexp -all -inline {violation type:} [read $handle]]]
    close $handle
    return $count
}
