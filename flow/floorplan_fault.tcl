# A copy of a placed layout with one macro turned half round (R0 and R180,
# MX and MY swapped) in place, on which the floorplan check must fail.
set design_file $::env(LAYOUT_DESIGN)
set sdc_file ""
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set inst [$block findInst $::env(FAULT_MACRO)]
if {$inst eq "NULL"} { puts "FAIL floorplan fault: no macro $::env(FAULT_MACRO)"; exit 1 }
set turned [dict get {R0 R180 R180 R0 MX MY MY MX R90 R270 R270 R90 MXR90 MYR90 MYR90 MXR90} [$inst getOrient]]
puts "floorplan fault: [$inst getName] turned from [$inst getOrient] to $turned"
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient $turned
$inst setPlacementStatus $status
write_db $::env(FAULT_DESIGN)
