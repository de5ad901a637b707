set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LEVEL_CORNER)
set work $::env(LEVEL_WORK)
file mkdir $work

source [file dirname [info script]]/liberty.tcl
read_kit_liberty $corner {LVT SLVT} $work
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DESIGN)

# the layout's names split at /, so the extracted file must use that divider
set handle [open $::env(LEVEL_SPEF)]
set divider ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $handle
if {$divider ne "/"} {
    puts "FAIL level slack: the parasitics use the divider '$divider', not /"
    exit 1
}
read_spef $::env(LEVEL_SPEF)

read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# worst setup slack into each colour's level register
set result [open $::env(LEVEL_RESULT) w]
puts $result "register\tcorner\tslack_ps\tstartpoint"
foreach colour {r g b} {
    set pins [get_pins -quiet u_solver/level_${colour}*/D]
    if {[llength $pins] != 12} {
        puts "FAIL level slack: [llength $pins] data pins of u_solver/level_$colour, 12 expected"
        exit 1
    }
    set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts $result [format "level_%s\t%s\t%.1f\t%s" $colour $corner $slack $start]
    puts [format "level slack: level_%s at %s %+.1f ps from %s" $colour $corner $slack $start]
}
close $result
