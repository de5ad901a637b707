set design_file $::env(LAYOUT_DESIGN)
set sdc_file ""
source [file dirname [info script]]/load.tcl

set chain_count 16
set length_spread 2

set failures {}
proc fail {text} { lappend ::failures $text }
proc plain_name {object} { string map {\\ {}} [$object getName] }

set block [ord::get_db_block]

proc tree_of {inst} {
    if {[dict exists $::domain_of $inst]} { return [dict get $::domain_of $inst] }
    return "no clock tree"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# clock tree of every sequential cell
set domain_of [dict create]
set pending [list [list [[$block findBTerm clk_core] getNet] clk_core] [list [[$block findBTerm pclk] getNet] pclk]]
set visited [dict create]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net domain
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match ICG* [$master getName]]} {
            if {$pin ne "CLK"} continue
            switch -glob -- [plain_name $inst] {
                */u_gate_half/* { set next clk_half }
                */u_gate_quarter/* { set next clk_quarter }
                default { set next $domain }
            }
            lappend pending [list [[$inst findITerm GCLK] getNet] $next]
        } elseif {[$master findMTerm CLK] ne "NULL"} {
            if {$pin eq "CLK"} { dict set domain_of $inst $domain }
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pending [list [$output getNet] $domain] }
            }
        }
    }
}

# scan flops: SI off the D net, SE on the scan_en tree
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend scan_flops $inst
    set name [plain_name $inst]
    set scan_in_net [[$inst findITerm SI] getNet]
    if {$scan_in_net eq "NULL" || $scan_in_net eq [[$inst findITerm D] getNet]} { fail "SI of $name is not stitched" }
    set net [[$inst findITerm SE] getNet]
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $net ne $scan_enable && $depth < 30} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [set master_name [[[$driver getInst] getMaster] getName]]]} { set net NULL; break }
        if {[string match INV* $master_name]} { set inverted [expr {!$inverted}] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $scan_enable || $inverted} { fail "SE of $name is not driven from scan_en through buffers" }
}

# chains, traced back from each scan_out
set chained [dict create]
set lengths {}
set chain_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set lockups 0
    set inversions 0
    set pending_lockup ""
    set start ""
    set steps 0
    while {[incr steps] < 100000} {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set port [plain_name $bterm] }
        }
        if {$port ne ""} { set start $port; break }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { fail "chain $chain: [plain_name $net] has no driver"; break }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name]} {
            if {[dict exists $chained $inst]} { fail "chain $chain: [plain_name $inst] is already in chain [dict get $chained $inst]"; break }
            dict set chained $inst $chain
            set domain [tree_of $inst]
            if {[llength $flops]} {
                set later [lindex $flops 0]
                set later_domain [tree_of $later]
                if {$later_domain ne $domain && $pending_lockup eq ""} {
                    fail "chain $chain: [plain_name $inst] ($domain) feeds [plain_name $later] ($later_domain) with no lockup latch"
                } elseif {$pending_lockup ne "" && [tree_of $pending_lockup] ne $domain} {
                    fail "chain $chain: lockup [plain_name $pending_lockup] is not clocked by $domain"
                } elseif {$pending_lockup ne "" && $later_domain eq $domain} {
                    fail "chain $chain: lockup [plain_name $pending_lockup] sits inside $domain"
                }
            } elseif {$pending_lockup ne ""} {
                fail "chain $chain: lockup [plain_name $pending_lockup] drives scan_out\[$chain\]"
            }
            set pending_lockup ""
            set flops [linsert $flops 0 $inst]
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* $master_name]} {
            set pending_lockup $inst
            incr lockups
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
            if {[string match INV* $master_name]} { incr inversions }
            set net [[$inst findITerm A] getNet]
        } else {
            fail "chain $chain: [plain_name $inst] ($master_name) is in the chain"
            break
        }
        if {$net eq "NULL"} { fail "chain $chain: [plain_name $inst] has an open input"; break }
    }
    if {$start ne "scan_in\[$chain\]"} { fail "chain $chain begins at '$start', not scan_in\[$chain\]" }
    if {![llength $flops]} continue
    foreach end [list [lindex $flops 0] [lindex $flops end]] {
        if {[regexp {/u_sync_[^/]+/meta} [plain_name $end]]} { fail "chain $chain begins or ends on the first synchronizer stage [plain_name $end]" }
    }
    lappend lengths [llength $flops]
    lappend chain_lines "$chain [llength $flops] $inversions $lockups"
}

if {[dict size $chained] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $chained]}] of [llength $scan_flops] scan flops are on no chain"
}
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > $length_spread} { fail "chain lengths differ by $spread flops" }
}

if {[info exists ::env(LAYOUT_CHAINS)]} {
    set handle [open $::env(LAYOUT_CHAINS) w]
    puts $handle [join $chain_lines "\n"]
    close $handle
}

puts "scan chains: [llength $lengths] chains of [join [lsort -integer -unique $lengths] {, }] flops, [dict size $chained] flops in all"
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "scan check: [llength $failures] failures"
    exit 1
}
puts "scan check: clean"
