set design_file $::env(LAYOUT_DESIGN)
set sdc_file ""
source [file dirname [info script]]/load.tcl

set limit $::env(SLVT_LIMIT_PCT)

# standard cells by threshold flavour
# Taps, fill and decap carry no logic and their number follows the rows, so
# they are left out of both counts. Counting them would lower the share.
set cells 0
set slvt 0
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type]} continue
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        incr left_out
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

if {!$cells} {
    puts "FAIL no standard cell in $design_file"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt share: %d of %d standard cells, %.2f%% (limit %s%%), %d taps and fill left out" \
    $slvt $cells $share $limit $left_out]
if {$share > $limit} {
    puts [format "FAIL SLVT share %.2f%% is over %s%%" $share $limit]
    exit 1
}
puts "slvt share: clean"
