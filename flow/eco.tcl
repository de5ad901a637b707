# One round of the ECO stage on the routed database: one mode at one corner,
# as the sign-off judges them, with parasitics extracted from the routed
# wires as the sign-off extracts them (flow/eco_extract.tcl). It repairs what
# that view shows, routes the change incrementally and writes the database
# with a report of every cell it added or changed.
#
# ECO_REPAIR is hold, setup or check. A check round comes after the last
# repair round and times hold again, since later rounds add cells and reroute
# neighbours of ends that an earlier round repaired: it changes nothing where
# every end holds the hold margin and no design rule fails, and otherwise
# repairs hold as a hold round does and says so on its report line, so that
# the stage runs its checks again (flow.mk).

set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set work $::env(ECO_WORK)
set report_file $::env(ECO_REPORT)
file mkdir $work

# libraries of the corner
source [file join [file dirname [info script]] liberty.tcl]
read_kit_liberty $corner {LVT SLVT} $work
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [info script]] setrc.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# parasitics of the routed wires
source [file join [file dirname [info script]] eco_extract.tcl]
eco_extract $work/routed.spef

# The SDC picks the port budgets' reference register from the clock
# latencies it sees, so the parasitics are read first. On unwired clock nets
# the pick put the input ports 6 to 8 ps above the sign-off's hold slack at FF.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# hold classes whose ECO figure lies above the sign-off's
# The router's timer gives the clk_core root multiplexer a faster late slew
# than the sign-off's timer. Crossings among the synchronous clocks, macro
# pins and the pixel inputs, whose launch and capture part at or near that
# multiplexer, read up to 0.6, 0.95 and 1.15 ps better in the ECO than in the
# sign-off, and the scan inputs in shift 1.6 ps (run eco_signoff_1, and the
# release's run record). Those classes get that much more hold uncertainty in
# the hold and check rounds.
proc clock_pins_of {cells} {
    get_pins -of_objects $cells -filter "is_clock == 1"
}
# registers that the ports matching pattern reach through buffers, inverters
# and hold cells
proc port_registers {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                    }
                } elseif {[[$inst getMaster] isSequential]} {
                    lappend found [get_cells [string map {\\ {}} [$inst getName]]]
                }
            }
        }
    }
    return $found
}
if {$::env(ECO_REPAIR) in {hold check}} {
    set macro_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [clock_pins_of [get_cells [string map {\\ {}} [$inst getName]]]] {
            lappend macro_clock_pins $pin
        }
    }
    set_clock_uncertainty -setup $::env(ECO_MACRO_SETUP_UNCERTAINTY) $macro_clock_pins
    set_clock_uncertainty -hold $::env(ECO_MACRO_HOLD_UNCERTAINTY) $macro_clock_pins
    puts "eco: [llength $macro_clock_pins] macro clock pins at $::env(ECO_MACRO_HOLD_UNCERTAINTY) ps of hold uncertainty"
    if {$mode eq "func"} {
        set synchronous {clk_core clk_half clk_quarter}
        foreach launch $synchronous {
            foreach capture [concat $synchronous ls_clk] {
                if {$launch eq $capture} continue
                set_clock_uncertainty -hold $::env(ECO_CROSSING_HOLD_UNCERTAINTY) \
                    -from [get_clocks $launch] -to [get_clocks $capture]
            }
        }
        puts "eco: crossings among the synchronous clocks at $::env(ECO_CROSSING_HOLD_UNCERTAINTY) ps of hold uncertainty"
        set port_clock_pins [clock_pins_of [port_registers pix_in_*]]
        set_clock_uncertainty -hold $::env(ECO_PORT_HOLD_UNCERTAINTY) $port_clock_pins
        puts "eco: [llength $port_clock_pins] registers behind the pixel inputs at $::env(ECO_PORT_HOLD_UNCERTAINTY) ps of hold uncertainty"
    } else {
        set port_clock_pins [clock_pins_of [port_registers scan_in*]]
        set_clock_uncertainty -hold $::env(ECO_SCAN_PORT_HOLD_UNCERTAINTY) $port_clock_pins
        puts "eco: [llength $port_clock_pins] registers behind the scan inputs at $::env(ECO_SCAN_PORT_HOLD_UNCERTAINTY) ps of hold uncertainty"
    }
}

proc eco_summary {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set line [format "%-7s worst setup %8.1f ps, worst hold %8.1f ps, %d slew and %d capacitance violations" \
        $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $capacitance]
    puts "eco: $line"
    return [list $setup $hold $slew $capacitance $line]
}

set repair $::env(ECO_REPAIR)
# options of the router's own hold repair, from the tool settings
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : {}}]
lassign [eco_summary before] setup hold slew capacitance before_line
# Design rules are repaired to their margin in every round, whether or not
# this extraction shows a violation. Hold is repaired where an end lies under
# the hold margin, setup only where it fails.
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
set timing_needed [expr {($repair in {hold check} && $hold < $hold_margin) || ($repair eq "setup" && $setup < 0)}]
# a check round changes nothing while hold and the design rules hold
set check_clean [expr {$repair eq "check" && !$timing_needed && $slew == 0 && $capacitance == 0}]
if {$check_clean} {
    write_db $::env(ECO_OUTPUT)
    set handle [open $report_file a]
    puts $handle "$mode $corner, check"
    puts $handle "  $before_line"
    puts $handle "  clean, nothing changed"
    close $handle
    puts "eco: check clean"
    exit 0
}

# masters before the change
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# only new and resized cells may move
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# fill comes out and goes back in once the change is placed
# The fill holds decap cells too, which remove_fillers leaves in place.
set fill_masters {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        dict set fill_masters [[$inst getMaster] getName] 1
        odb::dbInst_destroy $inst
    }
}

# The margins cover the difference between this extraction and the
# sign-off's. Both take the platform's via resistances, but the router's
# extractor finds about 7% more capacitance.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
if {$timing_needed} {
    switch $repair {
        hold - check { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 {*}$hold_options }
        setup { repair_timing -setup -setup_margin 0 }
    }
}

# cells added or resized, the resized ones free to move
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
        $inst setPlacementStatus PLACED
    }
}

# placement of the change
set before_place {}
foreach inst [$block getInsts] { dict set before_place [$inst getName] [$inst getLocation] }
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# wires of every net whose pins changed or moved
set dirty {}
foreach name [concat $added $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set dirty [$iterm getNet] 1 }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_place $name] && [dict get $before_place $name] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set dirty [$iterm getNet] 1 }
        }
    }
}
foreach net [dict keys $dirty] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [dict size $dirty] nets rerouted"

global_route -end_incremental
set needed [expr {[llength $added] + [llength $resized] > 0}]
if {$needed} {
    detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
}
filler_placement [dict keys $fill_masters]
global_connect

write_db $::env(ECO_OUTPUT)

# the result, extracted again
set after_line "after   not measured, nothing was changed"
if {$needed} {
    eco_extract $work/eco.spef
    lassign [eco_summary after] setup hold slew capacitance after_line
}

set handle [open $report_file a]
puts $handle "$mode $corner, $repair"
puts $handle "  $before_line"
if {!$needed} {
    puts $handle "  nothing to repair"
} else {
    if {$repair eq "check"} { puts $handle "  repaired in the check round" }
    puts $handle "  $after_line"
    puts $handle "  [llength $added] cells added, [llength $resized] resized"
    foreach name $added {
        puts $handle "  added   [[[$block findInst $name] getMaster] getName] $name"
    }
    foreach name $resized {
        puts $handle "  resized [[[$block findInst $name] getMaster] getName] $name"
    }
}
close $handle
