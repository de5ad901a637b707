set design_file $::env(LAYOUT_DESIGN)
set sdc_file ""
source [file dirname [info script]]/load.tcl

set failures {}
set block [ord::get_db_block]

# constraints that match nothing, here and as the flow's steps read them
with_output_to_variable sdc_messages { read_sdc $::env(LAYOUT_SDC) }
foreach line [split $sdc_messages "\n"] {
    if {[regexp {STA-0(363|366|367|368|369|471)} $line]} { lappend failures "constraints: $line" }
}
foreach log [glob -nocomplain $::env(LAYOUT_LOGS)/*.log] {
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {STA-0(363|366|367|368|369|471)} $line]} {
            lappend failures "[file tail $log]: $line"
        }
    }
    close $handle
}

# unconstrained endpoints
# The ls_clk port carries the forwarded clock, which the timer also lists here.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} { lappend clock_ports [get_full_name $source] }
    }
}
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set listing 0
foreach line [split $setup_report "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
        if {$endpoint ni $clock_ports} { lappend failures "unconstrained endpoint $endpoint" }
    } else {
        set listing 0
    }
}

# macros: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
}
if {$unconnected > 10} { lappend failures "[expr {$unconnected - 10}] more unconnected supply pins" }
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || ![llength [$net getSWires]]} { lappend failures "supply net $supply has no grid" }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "ci check: [llength $failures] failures"
    exit 1
}
puts "ci check: clean"
