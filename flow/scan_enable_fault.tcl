read_db $::env(LAYOUT_DESIGN)
set block [ord::get_db_block]
set gate_name $::env(SCAN_ENABLE_FAULT_CELL)
set kind $::env(SCAN_ENABLE_FAULT_KIND)
set gate_master [[ord::get_db] findMaster [expr {$kind eq "inverter" ? "INVx2_ASAP7_75t_L" : "AND2x2_ASAP7_75t_L"}]]

# first scan flop by name whose SE hangs on a buffer of the scan_en tree
set victim ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {$victim eq "" || [string compare [$inst getName] [$victim getName]] < 0} { set victim $inst }
}
if {$victim eq ""} {
    puts "FAIL no scan flop with SE on a scan_en buffer in $::env(LAYOUT_DESIGN)"
    exit 1
}

# SE through an AND gate with scan_mode, or through one inverter
# The AND gate passes scan_en in shift, so the constraints still select the
# flop, but SE no longer follows scan_en through buffers alone. The inverter
# turns SE against scan_en.
set enable [$victim findITerm SE]
set tree_net [$enable getNet]
set gated_net [odb::dbNet_create $block $gate_name]
set gate [odb::dbInst_create $block $gate_master $gate_name]
# placed on the flop, as the copy is never routed
$gate setLocation {*}[$victim getLocation]
$gate setPlacementStatus PLACED
$enable disconnect
$enable connect $gated_net
[$gate findITerm A] connect $tree_net
if {$kind ne "inverter"} { [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet] }
[$gate findITerm Y] connect $gated_net

write_db $::env(SCAN_ENABLE_FAULT_DESIGN)
puts "scan enable fault: SE of [string map {\\ {}} [$victim getName]] through $gate_name ([$gate_master getName])"
