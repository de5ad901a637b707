# Spares keep their legal places from here on. The tree, the hold ECO and the
# power recovery would otherwise move them with their neighbours.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "spare groups: $fixed cells fixed"
