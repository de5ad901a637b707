set design_file $::env(LAYOUT_DESIGN)
set sdc_file $::env(SCAN_ENABLE_SDC)
set set_name $::env(SCAN_ENABLE_SET)
set unselected $::env(SCAN_ENABLE_PIN)

# layout and the mode's constraints
if {[catch { source [file dirname [info script]]/load.tcl } message]} {
    puts "FAIL cannot read $design_file with $sdc_file: $message"
    exit 1
}
if {![info exists ::$set_name]} {
    puts "FAIL $sdc_file sets no ::$set_name"
    exit 1
}
set pins [lsort -unique [set ::$set_name]]

# the value of SE that leaves the pin unselected
switch $unselected {
    D { set held 1 }
    SI { set held 0 }
    default {
        puts "FAIL SCAN_ENABLE_PIN is $unselected, not D or SI"
        exit 1
    }
}

set failures {}
proc fail {text} { lappend ::failures $text }
proc plain_name {object} { string map {\\ {}} [$object getName] }

set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getIoType] ne "INPUT"} {
    puts "FAIL $design_file has no input port scan_en"
    exit 1
}

# the net of SE, back through buffers and inverter pairs to the port
# Returns an empty string where the port is reached with SE equal to scan_en,
# else what stops the trace. The router's repair may rebuffer the net with
# pairs of inverters.
proc trace_enable {inst} {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} { return "no SE pin" }
    set net [$enable getNet]
    set inverters {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "SE is open" }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        foreach bterm [$net getBTerms] {
            if {$bterm ne $::scan_enable} { return "SE reaches the port [plain_name $bterm]" }
            if {[llength $drivers]} { return "the scan_en net has a driver inside" }
            if {[llength $inverters] % 2} {
                return "SE is scan_en inverted, through [llength $inverters] inverters from [lindex $inverters 0]"
            }
            return ""
        }
        if {[llength $drivers] != 1} { return "[plain_name $net] has [llength $drivers] drivers" }
        set driver [[lindex $drivers 0] getInst]
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            lappend inverters "$master [plain_name $driver]"
        } elseif {![string match BUF* $master]} {
            return "SE is driven through $master [plain_name $driver]"
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return "$master has no pin A" }
        set net [$input getNet]
    }
    return "SE is more than 64 buffers from scan_en"
}

# every pin of the set
set covered [dict create]
foreach pin $pins {
    if {[catch { sta::sta_to_db_pin $pin } iterm] || $iterm eq "NULL"} {
        if {[catch { get_full_name $pin } label]} { set label $pin }
        fail "$label is no pin of a cell in the layout"
        continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set label [plain_name $inst]/[[$iterm getMTerm] getName]
    if {![string match SDF* $master]} {
        fail "$label is on $master, not a scan flop"
        continue
    }
    if {[[$iterm getMTerm] getName] ne $unselected} {
        fail "$label is not the $unselected pin"
        continue
    }
    if {[dict exists $covered $inst]} continue
    dict set covered $inst 1
    set reason [trace_enable $inst]
    if {$reason ne ""} {
        fail "$label: $reason"
        continue
    }
    set value [sta::pin_sim_logic_value [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == SE"]]
    if {$value ne $held} { fail "$label: SE is at $value in this mode, not $held" }
}

# scan flops outside the set
set scan_flops 0
set left_out [dict create]
set examples {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {[dict exists $covered $inst]} continue
    set reason [trace_enable $inst]
    if {$reason eq ""} {
        set reason "SE on the scan_en buffers"
        dict incr left_out $reason
    } else {
        dict incr left_out "SE not on the scan_en buffers"
    }
    if {[llength $examples] < 10} { lappend examples "[plain_name $inst]: $reason" }
}

set why [join [lmap {reason count} $left_out { string cat "$count " $reason }] ", "]
puts "scan enable: [llength $pins] pins in ::$set_name, $scan_flops scan flops in the layout,\
    [expr {$scan_flops - [dict size $covered]}] left out[expr {$why eq {} ? {} : " ($why)"}]"
foreach line $examples { puts "scan enable: left out $line" }
if {![llength $pins]} { fail "::$set_name holds no pin" }
foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "scan enable: [llength $failures] failures"
    exit 1
}
puts "scan enable: clean"
