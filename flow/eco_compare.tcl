# Hold paths at FF, term by term, in one timing session of the router
#
# The ECO stage judges hold with its own extraction of the routed wires; the
# sign-off extracts again and times each mode and corner alone. This script
# times one database in one mode at FF, either as the ECO does (its own
# extraction, CMP_SPEF unset) or on a given SPEF (the sign-off's FF
# parasitics), and lists for the worst hold ends the terms of each path:
#   slack, arrival and required time, launch clock latency (source clock
#   latency), capture clock latency (target clock delay), common-path credit,
#   the library's hold margin, the data path (arrival less launch latency and
#   launch offset), the end's slew, and the launch point.
# flow/eco_compare.py joins two or more such listings per end.
#
# Inputs, from the environment:
#   CMP_DESIGN  database to time, or a routed DEF
#   CMP_SDC     constraints of the mode
#   CMP_MODE    mode name, for the listing
#   CMP_SPEF    SPEF to read; unset or empty: extract as the ECO stage does
#   CMP_SOURCE  label of this session in the listing
#   CMP_ENDS    number of worst ends to list
#   CMP_OUT     listing to write (TSV)
#   CMP_WORK    scratch folder
#   CORE_PERIOD_PS, as for the SDC
# A missing input, or a session that finds no hold path, fails the script.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {CMP_DESIGN CMP_SDC CMP_MODE CMP_SOURCE CMP_ENDS CMP_OUT CMP_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL eco compare: $name is not set"
        exit 1
    }
}
foreach name {CMP_DESIGN CMP_SDC} {
    if {![file exists $::env($name)]} {
        puts "FAIL eco compare: no $::env($name)"
        exit 1
    }
}
set spef [expr {[info exists ::env(CMP_SPEF)] ? $::env(CMP_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
    puts "FAIL eco compare: no $spef"
    exit 1
}
file mkdir $::env(CMP_WORK)

source [file dirname [info script]]/liberty.tcl
read_kit_liberty FF {LVT SLVT} $::env(CMP_WORK)
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
# a database of the router, or a DEF with the kit's LEFs (for a session in
# OpenROAD, which can't read the router's database)
if {[string match *.def $::env(CMP_DESIGN)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
        read_lef $platform/lef/$lef.lef
    }
    read_def $::env(CMP_DESIGN)
} else {
    read_db $::env(CMP_DESIGN)
}
set ::env(PLATFORM_DIR) $platform
source [file dirname [info script]]/setrc.tcl

if {$spef eq ""} {
    # as in the ECO stage
    source [file dirname [info script]]/eco_extract.tcl
    eco_extract $::env(CMP_WORK)/routed.spef
} else {
    # both extractions write the hierarchy divider /
    if {[lindex [exec grep -m1 DIVIDER $spef] 1] ne "/"} {
        puts "FAIL eco compare: $spef has another hierarchy divider"
        exit 1
    }
    read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(CMP_SDC)

proc ps {value} { if {$value eq "na"} { return na }; format %.3f [expr {$value * 1e12}] }
# the end pin's fastest slew, in the library's unit (ps)
proc end_slew {pin} {
    set rise [get_property $pin slew_min_rise]
    set fall [get_property $pin slew_min_fall]
    format %.3f [expr {min($rise, $fall)}]
}

set paths [find_timing_paths -path_delay min -group_path_count $::env(CMP_ENDS) -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    puts "FAIL eco compare: no hold path"
    exit 1
}
set out [open $::env(CMP_OUT) w]
puts $out [join {source mode end start slack arrival required launch_latency capture_latency crpr margin data end_slew} \t]
foreach path $paths {
    set end [get_full_name [$path pin]]
    set start [get_full_name [get_property $path startpoint]]
    set arrival [$path data_arrival_time]
    # the data path: arrival less the launch clock latency (an input port's
    # delay counts in the data path here)
    # the launch clock's arrival at the start (a register's clock pin, or the
    # port's input delay)
    # (OpenROAD's timer lists no points nor common-path credit of a path end:
    # those terms are then "na")
    if {[catch {[lindex [$path points] 0] arrival} launch]} { set launch na }
    set data [expr {$launch eq "na" ? "na" : $arrival - $launch}]
    if {[catch {$path check_crpr} crpr]} { set crpr na }
    puts $out [join [list $::env(CMP_SOURCE) $::env(CMP_MODE) $end $start [ps [$path slack]] [ps $arrival] \
        [ps [$path data_required_time]] [ps $launch] [ps [$path target_clk_delay]] [ps $crpr] \
        [ps [$path margin]] [ps $data] [end_slew [$path pin]]] \t]
}
close $out
set worst [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]
puts "eco compare: $::env(CMP_SOURCE) $::env(CMP_MODE) [llength $paths] ends, worst [ps $worst] ps"

# full paths of the worst ends, clock paths expanded
# The report frees the path ends found above, so it comes last.
if {[info exists ::env(CMP_REPORT)] && $::env(CMP_REPORT) ne ""} {
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 > $::env(CMP_REPORT)
}
