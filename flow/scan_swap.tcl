set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> size vt]} continue
    set name [$inst getName]

    set unscanned 0
    foreach pattern $::env(UNSCANNED_REGISTERS) {
        if {[string match $pattern [string map {\\ {}} $name]]} { set unscanned 1 }
    }
    if {$unscanned} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    # SI shares the D net until the chains are stitched, so the flop loads the
    # same value whatever scan_en holds, with no tie cells to place and remove
    [$scan_inst findITerm SI] connect [dict get $nets D]
    incr swapped
}

puts "scan swap: $swapped flops swapped, $kept left unscanned"
