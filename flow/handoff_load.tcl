set platform $::env(FLOW_HOME)/platforms/asap7
set corners $::env(HANDOFF_CORNERS)
set work $::env(HANDOFF_WORK)
file mkdir $work
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}

# libraries of each corner
source [file dirname [info script]]/liberty.tcl
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_kit_liberty $corner {LVT SLVT} $work {*}$corner_option
    # the macros have a typical view only
    foreach macro $macro_masters {
        read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
    }
}

# design: the router's database, the DEF or the netlist
set design $::env(LAYOUT_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    if {[file extension $design] eq ".def"} {
        read_def $design
    } else {
        read_verilog $design
        link_design ltm
    }
}

# parasitics, the same extraction at every corner
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$corner_option $::env(HANDOFF_SPEF)
}

# port budgets follow the built tree
set ::clock_tree_built 1
