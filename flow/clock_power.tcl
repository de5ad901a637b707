set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(POWER_WORK)
file mkdir $work

# libraries at TT
source [file dirname [info script]]/liberty.tcl
read_kit_liberty TT {LVT SLVT} $work
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DESIGN)

# parasitics of the routed wires
# The extracted file may divide names by another character than the
# layout's slashes, so the timer splits names by that one while reading.
set spef $::env(POWER_SPEF)
set handle [open $spef]
set divider /
while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $handle
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# groups of the timer
with_output_to_variable text {report_power -digits 6}
set groups {}
foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group [list $internal $switching $leakage $total]
    }
}
foreach group {Clock Total} {
    if {![dict exists $groups $group]} {
        puts "FAIL clock power: no $group line in the power report"
        exit 1
    }
}

# clock cells by kind
# A cell counts as a clock cell where every output drives a clock net, as
# the timer's Clock group takes it.
proc kind {name master} {
    if {[string match ICG* $master]} { return "clock gates" }
    if {[regexp {^clkbuf_.*_leaf} $name]} { return "macro feeds" }
    if {[regexp {^(clkbuf|clkbalance)_} $name]} { return "tree buffers" }
    if {[regexp {^(clklag|clkskew|clkdelay)_} $name]} { return "delay buffers" }
    if {[regexp {^clkfeed_} $name]} { return "port feeds" }
    return "other clock cells"
}
set scene [sta::cmd_scene]
set kinds {}
set counts {}
foreach inst [get_cells -hierarchical *] {
    set clock_outputs 0
    set outputs 0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        incr outputs
        if {[sta::is_clock $pin]} { incr clock_outputs }
    }
    if {!$outputs || $clock_outputs != $outputs} continue
    set master [get_property $inst ref_name]
    if {[string match fake* $master]} continue
    set name [get_full_name $inst]
    set power [sta::instance_power $inst $scene]
    set key [kind $name $master]
    if {![dict exists $kinds $key]} {
        dict set kinds $key {0.0 0.0 0.0 0.0}
        dict set counts $key 0
    }
    dict set kinds $key [lmap sum [dict get $kinds $key] value $power { expr {$sum + $value} }]
    dict incr counts $key
}

set report [open $::env(POWER_REPORT) w]
puts $report "Clock-tree power at TT"
puts $report ""
puts $report "layout      $::env(LAYOUT_DESIGN)"
puts $report "parasitics  $spef"
puts $report "constraints $::env(LAYOUT_SDC), propagated clocks, the timer's default activity"
puts $report ""
puts $report [format "%-20s %6s %12s %12s %12s %12s" group cells "internal mW" "switching mW" "leakage mW" "total mW"]
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} continue
    lassign [dict get $groups $group] internal switching leakage total
    puts $report [format "%-20s %6s %12.4f %12.4f %12.4f %12.4f" $group "" \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts $report ""
puts $report "Clock group by kind of cell"
puts $report ""
foreach key [lsort [dict keys $kinds]] {
    lassign [dict get $kinds $key] internal switching leakage total
    puts $report [format "%-20s %6d %12.4f %12.4f %12.4f %12.4f" $key [dict get $counts $key] \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
close $report
puts [format "clock power: %.4f mW in the Clock group, %.4f mW in all" \
    [expr {[lindex [dict get $groups Clock] 3] * 1e3}] [expr {[lindex [dict get $groups Total] 3] * 1e3}]]
