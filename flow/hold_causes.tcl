# Causes of the hold buffers, read on the routed layout before the ECO stage
#
# The ECO stage repairs hold on the routed layout, one mode at one corner.
# This script reads the same layout as its first round (func at FF, with the
# sign-off's extraction, as the ECO now reads it) and measures, for three classes of the hold-buffer
# table, what the clock tree and the scan order leave to that repair:
#
#   half to quarter  arrivals of the read-data registers behind the unit gates
#                    u_hist/u_icg_read and u_zone/u_icg_read against the
#                    solver's clk_quarter registers they drive, and the hold
#                    slack of those paths
#   scan links       each SI pin that the hold-buffer table lists for the func
#                    round, with the arrivals that the chain order step used
#                    (its own listing) against the routed arrivals here, and
#                    the cause in the order step that let the link launch early
#   light source     the ls_clk path and each code path split into clock tree,
#                    clock to output and route, with the hold slack at the pin
#
# Inputs, from the environment:
#   LAYOUT_DESIGN     routed database before the ECO stage (5_3_fillcell.odb)
#   LAYOUT_SDC        functional constraints
#   CAUSES_ENDS       end listing of flow/hold_buffers.tcl (HOLD_ENDS)
#   CAUSES_ORDER      arrivals listed by the chain order step
#   CAUSES_REPORT     the report to write
#   CAUSES_WORK       scratch folder
# A missing input, section or pin fails the script.

set platform $::env(FLOW_HOME)/platforms/asap7
set margin $::env(CAUSES_MARGIN)
set tolerance 5.0
set failures {}

foreach name {LAYOUT_DESIGN LAYOUT_SDC CAUSES_ENDS CAUSES_ORDER CAUSES_REPORT CAUSES_WORK} {
    if {![info exists ::env($name)]} {
        puts "FAIL hold causes: $name is not set"
        exit 1
    }
}
foreach name {LAYOUT_DESIGN LAYOUT_SDC CAUSES_ENDS CAUSES_ORDER} {
    if {![file exists $::env($name)]} {
        puts "FAIL hold causes: no $::env($name)"
        exit 1
    }
}

source [file dirname [info script]]/liberty.tcl
read_kit_liberty FF {LVT SLVT} $::env(CAUSES_WORK)
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(LAYOUT_DESIGN)
set block [ord::get_db_block]
set ::env(PLATFORM_DIR) $platform
source [file dirname [info script]]/setrc.tcl
# the ECO stage's extraction, which is the sign-off's
source [file dirname [info script]]/eco_extract.tcl
eco_extract $::env(CAUSES_WORK)/routed.spef
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

proc plain {object} { string map {\\ {}} [$object getName] }
# the timer gives times in the library's unit, ps
proc ps {value} { return $value }
proc early {pin} { ps [get_property $pin arrival_min_rise] }
proc late {pin} { ps [get_property $pin arrival_max_rise] }

proc stats {values} {
    if {![llength $values]} { return [list 0 0 0 0] }
    set sorted [lsort -real $values]
    list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

set report [open $::env(CAUSES_REPORT) w]
puts $report "Causes of the hold buffers"
puts $report ""
puts $report "layout  $::env(LAYOUT_DESIGN)"
puts $report "mode func, corner FF, the sign-off's extraction; arrivals in ps, early for a"
puts $report "launch and late for a capture, except the scan links' leads, which compare late"
puts $report "arrivals as the order step does; slack is hold slack, margin $margin ps as in the ECO"
puts $report ""

# ---------------------------------------------------------------------------
# half to quarter
puts $report "half to quarter"
set groups {
    hist_rd   u_hist/hist_rd_*
    zone_rd   u_zone/zone_rd_data*
}
set solver_all {}
foreach {label pattern} $groups {
    set clock_pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "is_clock == 1"]
    if {![llength $clock_pins]} {
        lappend failures "half to quarter: no registers $pattern"
        continue
    }
    set launch_times [lmap pin $clock_pins { early $pin }]
    set paths [find_timing_paths -from [get_cells $pattern] -to [get_clocks clk_quarter] -path_delay min \
        -group_path_count 100000 -endpoint_path_count 1]
    set slacks {}
    set capture_times {}
    set under 0
    foreach path $paths {
        set slack [ps [get_property $path slack]]
        lappend slacks $slack
        if {$slack < $margin} { incr under }
        set end [get_property $path endpoint]
        set capture [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"]
        lappend capture_times [late $capture]
        lappend solver_all [get_full_name $capture]
    }
    lassign [stats $launch_times] n lmin lmean lmax
    lassign [stats $capture_times] m cmin cmean cmax
    lassign [stats $slacks] k smin smean smax
    puts $report [format "  %-9s %4d launch registers at %6.1f to %6.1f (mean %6.1f)" $label $n $lmin $lmax $lmean]
    puts $report [format "  %-9s %4d clk_quarter ends at  %6.1f to %6.1f (mean %6.1f)" "" $m $cmin $cmax $cmean]
    puts $report [format "  %-9s slack %6.1f to %6.1f, %d ends under the margin" "" $smin $smax $under]
    if {!$k} { lappend failures "half to quarter: no paths from $pattern to clk_quarter" }
}
puts $report ""

# ---------------------------------------------------------------------------
# scan links of the func round
# the order step's arrivals
set order_arrival {}
set order_net {}
# listings before run scan_4 name no scene: those are late arrivals at the
# slow corner
set order_basis "slow corner, placement parasitics"
set handle [open $::env(CAUSES_ORDER)]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} {
        regexp {\(([^)]*)\)\s*$} $line -> order_basis
        continue
    }
    if {$line eq ""} continue
    lassign [split $line \t] name net arrival
    dict set order_arrival $name $arrival
    dict set order_net $name $net
}
close $handle
if {![dict size $order_arrival]} { lappend failures "scan links: the order listing is empty" }

# the SI ends of the func round
set si_ends {}
set handle [open $::env(CAUSES_ENDS)]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] class pin buffers
    if {$class eq "SI func"} { lappend si_ends [list $pin $buffers] }
}
close $handle

proc chain_driver {iterm} {
    # driving instance of a scan input, back through buffers and inverters
    set net [$iterm getNet]
    while {1} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list none ""] }
        set inst [$driver getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match scan_in_buffer_* [$inst getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list inst $inst]
    }
}

# segment openings: the first flop of each segment
set openings {}
set segment_first {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match scan_in_buffer_* [$inst getName]] || [string match DLL* $master]} {
        set net [[lindex [lmap i [$inst getITerms] { if {[$i isOutputSignal]} { set i } else continue }] 0] getNet]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { dict set openings [plain [$iterm getInst]] 1 }
        }
    }
}

# unit gate above a leaf, through tree buffers, and the net at its clock
# input; the divider gates in u_clk_rst are roots of the trees, not unit gates
set gate_of_leaf {}
proc leaf_gate {net} {
    global gate_of_leaf
    if {[dict exists $gate_of_leaf $net]} { return [dict get $gate_of_leaf $net] }
    set found [list "" ""]
    set walk $net
    while {1} {
        set driver [$walk getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {![string match u_clk_rst/u_gate_* [plain $inst]]} {
                set found [list [plain $inst] [[[$inst findITerm CLK] getNet] getName]]
            }
            break
        }
        if {![regexp {^BUF} $master]} break
        set walk [[$inst findITerm A] getNet]
    }
    dict set gate_of_leaf $net $found
    return $found
}

# the clock path that launch and capture share, as grouped in run hold_3
set link_groups {
    "within one leaf"
    "leaves under one unit gate"
    "gates on one clock net"
    "gates on different clock nets"
    "gated and plain leaf"
    "plain leaves"
}
proc link_group {launch capture} {
    set launch_leaf [[$launch findITerm CLK] getNet]
    set capture_leaf [[$capture findITerm CLK] getNet]
    if {$launch_leaf eq $capture_leaf} { return "within one leaf" }
    lassign [leaf_gate $launch_leaf] launch_gate launch_parent
    lassign [leaf_gate $capture_leaf] capture_gate capture_parent
    if {$launch_gate ne "" && $capture_gate ne ""} {
        if {$launch_gate eq $capture_gate} { return "leaves under one unit gate" }
        if {$launch_parent eq $capture_parent} { return "gates on one clock net" }
        return "gates on different clock nets"
    }
    if {$launch_gate ne "" || $capture_gate ne ""} { return "gated and plain leaf" }
    return "plain leaves"
}

set link_causes {
    "one leaf"
    "opening flop"
    "ordered early beyond the tolerance"
    "within the tolerance"
    "arrivals: estimate not early"
}
proc tally {counts key} {
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

set causes {}
set end_groups {}
set rows {}
foreach entry $si_ends {
    lassign $entry pin_name buffers
    set parts [split $pin_name /]
    set capture_name [join [lrange $parts 0 end-1] /]
    set capture [$block findInst $capture_name]
    if {$capture eq "NULL"} {
        lappend failures "scan links: no register $capture_name"
        continue
    }
    lassign [chain_driver [$capture findITerm SI]] kind launch
    set capture_clock [get_pins $capture_name/CLK]
    set capture_late [late $capture_clock]
    set slack [ps [get_property [get_pins $pin_name] slack_min]]
    if {$kind ne "inst"} {
        dict incr causes "from a port"
        lappend rows [format "  %-44s %-44s %s" $pin_name "($kind $launch)" "from a port"]
        continue
    }
    set launch_name [plain $launch]
    set launch_master [[$launch getMaster] getName]
    if {[$launch findITerm CLK] eq "NULL" && ![string match scan_in_buffer_* $launch_name]} {
        lappend failures "scan links: $pin_name is driven by $launch_name ($launch_master), neither a register nor a scan input"
        continue
    }
    if {[string match DLL* $launch_master] || [string match scan_in_buffer_* $launch_name]} {
        set cause "segment opening (lockup or scan input)"
        set launch_late [expr {[string match DLL* $launch_master] ? [late [get_pins $launch_name/CLK]] : 0.0}]
        set est_launch ""
    } else {
        set launch_late [late [get_pins $launch_name/CLK]]
        if {![dict exists $order_arrival $launch_name] || ![dict exists $order_arrival $capture_name]} {
            lappend failures "scan links: $launch_name or $capture_name not in the order listing"
            continue
        }
        set est_launch [dict get $order_arrival $launch_name]
        set est_capture [dict get $order_arrival $capture_name]
        set same_leaf [expr {[dict get $order_net $launch_name] eq [dict get $order_net $capture_name]}]
        set est_lead [expr {$est_launch - $est_capture}]
        if {$same_leaf} {
            set cause "one leaf"
        } elseif {[dict exists $openings $launch_name]} {
            set cause "opening flop"
        } elseif {$est_lead < -$tolerance} {
            set cause "ordered early beyond the tolerance"
        } elseif {$est_lead < 0} {
            set cause "within the tolerance"
        } else {
            set cause "arrivals: estimate not early"
        }
    }
    dict incr causes $cause
    if {$est_launch ne ""} { dict incr end_groups [list [link_group $launch $capture] $cause] }
    set routed_lead [expr {$launch_late - $capture_late}]
    if {$est_launch eq ""} {
        set routed_text [expr {[string match DLL* $launch_master] ? [format %.1f $routed_lead] : "-"}]
        lappend rows [format "  %-50s %-50s %8s %8s %6.1f %3d  %s" $capture_name $launch_name - $routed_text $slack $buffers $cause]
    } else {
        lappend rows [format "  %-50s %-50s %8.1f %8.1f %6.1f %3d  %s" $capture_name $launch_name $est_lead $routed_lead $slack $buffers $cause]
        lappend lead_pairs [list $est_lead $routed_lead]
    }
}
puts $report "scan links of the func round: [llength $si_ends] SI ends in the end listing"
puts $report "  cause in the chain order step                     links"
dict for {cause count} $causes {
    puts $report [format "  %-48s %6d" $cause $count]
}
puts $report ""
puts $report "  flop-to-flop SI ends by the clock path that launch and capture share, and cause"
puts $report [format "  %-32s %5s %7s %7s %7s %9s %5s" link leaf opening beyond within "not early" all]
foreach group $link_groups {
    set values [lmap cause $link_causes { tally $end_groups [list $group $cause] }]
    puts $report [format "  %-32s %5d %7d %7d %7d %9d %5d" $group {*}$values [tcl::mathop::+ {*}$values]]
}
puts $report ""
puts $report "  lead = launch clock arrival minus capture clock arrival; order = the order step's"
puts $report "  estimate ($order_basis), routed = this layout at FF"
puts $report [format "  %-50s %-50s %8s %8s %6s %3s  %s" capture launch "order" routed slack buf cause]
foreach row $rows { puts $report $row }
puts $report ""

# all links in the func view: routed lead against the order step's lead
set links 0
set failing 0
set by_bucket {}
set by_group {}
set lead_errors {}
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    lassign [chain_driver $si] kind launch
    if {$kind ne "inst" || [$launch findITerm SI] eq "NULL"} continue
    set capture_name [plain $inst]
    set launch_name [plain $launch]
    if {![dict exists $order_arrival $launch_name] || ![dict exists $order_arrival $capture_name]} continue
    incr links
    set est_lead [expr {[dict get $order_arrival $launch_name] - [dict get $order_arrival $capture_name]}]
    set slack [ps [get_property [get_pins $capture_name/SI] slack_min]]
    set bucket [expr {$est_lead >= 0 ? "order lead >= 0" : ($est_lead >= -$tolerance ? "order lead -5 to 0" : "order lead < -5")}]
    dict incr by_bucket [list $bucket total]
    if {$slack < $margin} {
        incr failing
        dict incr by_bucket [list $bucket under]
    }

    # by shared clock path and cause
    set group [link_group $launch $inst]
    if {[dict get $order_net $launch_name] eq [dict get $order_net $capture_name]} {
        set cause "one leaf"
    } elseif {[dict exists $openings $launch_name]} {
        set cause "opening flop"
    } elseif {$est_lead < -$tolerance} {
        set cause "ordered early beyond the tolerance"
    } elseif {$est_lead < 0} {
        set cause "within the tolerance"
    } else {
        set cause "arrivals: estimate not early"
    }
    set routed_lead [expr {[late [get_pins $launch_name/CLK]] - [late [get_pins $capture_name/CLK]]}]
    dict lappend lead_errors $group [expr {$routed_lead - $est_lead}]
    dict incr by_group [list $group total]
    if {$slack < $margin} {
        dict incr by_group [list $group under]
        dict incr by_group [list $group $cause]
    }
}
puts $report "flop-to-flop links in all chains: $links, $failing under the margin at FF"
foreach bucket {"order lead >= 0" "order lead -5 to 0" "order lead < -5"} {
    set total [expr {[dict exists $by_bucket [list $bucket total]] ? [dict get $by_bucket [list $bucket total]] : 0}]
    set under [expr {[dict exists $by_bucket [list $bucket under]] ? [dict get $by_bucket [list $bucket under]] : 0}]
    puts $report [format "  %-22s %6d links, %5d under the margin" $bucket $total $under]
}
puts $report ""
puts $report "flop-to-flop links by the clock path that launch and capture share: routed lead"
puts $report "minus the order step's lead (mean and standard deviation, ps), and the links under"
puts $report "the margin by cause in the order step"
puts $report [format "  %-32s %6s %6s %5s %6s %5s %7s %7s %7s %9s" link links error sd under leaf opening beyond within "not early"]
foreach group $link_groups {
    lassign [stats [expr {[dict exists $lead_errors $group] ? [dict get $lead_errors $group] : {}}]] n low mean high
    set deviation 0.0
    if {$n} {
        set sum 0.0
        foreach value [dict get $lead_errors $group] { set sum [expr {$sum + ($value - $mean) ** 2}] }
        set deviation [expr {sqrt($sum / $n)}]
    }
    puts $report [format "  %-32s %6d %6.1f %5.1f %6d %5d %7d %7d %7d %9d" $group [tally $by_group [list $group total]] \
        $mean $deviation [tally $by_group [list $group under]] {*}[lmap cause $link_causes { tally $by_group [list $group $cause] }]]
}
puts $report ""

# ---------------------------------------------------------------------------
# light-source outputs
puts $report "light-source outputs"
set ls_register [get_cells -quiet u_clk_rst/ls_clk_q*]
if {![llength $ls_register]} {
    lappend failures "light source: no register u_clk_rst/ls_clk_q"
} else {
    set ls_clock_pin [get_pins -of_objects $ls_register -filter "is_clock == 1"]
    set ls_q [get_pins -of_objects $ls_register -filter "direction == output"]
    puts $report [format "  ls_clk: register %s clock pin at %.1f early, %.1f late; output at %.1f late" \
        [get_full_name $ls_register] [early $ls_clock_pin] [late $ls_clock_pin] [late $ls_q]]
    # the output gate's inputs, whose later one sets ls_clk's latency
    foreach port_pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports ls_clk]] -filter "direction == output"] {
        set buffer [get_cells -of_objects $port_pin]
        set gate_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
        set gate [get_cells -of_objects [get_pins -of_objects $gate_net -filter "direction == output"]]
        foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
            set at [late $pin]
            if {$at > -1e9} {
                puts $report [format "  ls_clk: output gate input %s at %.1f late" [get_full_name $pin] $at]
            }
        }
        puts $report [format "  ls_clk: output buffer %s input at %.1f late" [get_full_name $buffer] [late [get_pins -of_objects $buffer -filter "direction == input"]]]
    }
    puts $report [format "  ls_clk: at its pin %.1f late" [late [get_ports ls_clk]]]
}
set code_rows {}
set lsclk_at {}
foreach port [get_ports {ls_strobe ls_code_*}] {
    set name [get_full_name $port]
    set paths [find_timing_paths -to $port -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        lappend failures "light source: no hold path to $name"
        continue
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set first [lindex $points 0]
    set register [get_cells -of_objects [get_property $first pin]]
    set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
    set clock_at [early $clock_pin]
    set q_at [ps [get_property $first arrival]]
    set port_at [ps [get_property $path arrival]]
    set required [ps [get_property $path required]]
    set slack [ps [get_property $path slack]]
    lappend lsclk_at $required
    lappend code_rows [format "  %-14s %-34s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $name \
        [get_full_name $clock_pin] $clock_at [expr {$q_at - $clock_at}] [expr {$port_at - $q_at}] \
        $port_at $required $slack]
}
puts $report [format "  %-14s %-34s %7s %7s %7s %7s %7s %7s" port "launch clock pin" clock "to Q" route "at pin" required slack]
foreach row $code_rows { puts $report $row }
lassign [stats $lsclk_at] n rmin rmean rmax
puts $report [format "  required time at the pins (ls_clk at its pin with the hold uncertainty): %.1f to %.1f" $rmin $rmax]
puts $report ""

foreach failure $failures { puts $report "FAIL $failure" }
close $report
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL hold causes: $failure" }
    exit 1
}
puts "hold causes: [llength $si_ends] scan links, [llength $code_rows] light-source outputs"
