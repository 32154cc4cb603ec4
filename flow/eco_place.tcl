# ECO PLACEMENT
# Every placed cell that is not in the list is locked around detailed placement, so that only new and resized
# cells move. The wires of every net on a listed cell are then taken up, to be routed again; the count of those
# nets is returned.
proc place_changed_cells {changed} {
    set listed [dict create]
    foreach inst $changed { dict set listed [$inst getName] 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $listed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set taken_up 0
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr taken_up
            }
        }
    }
    return $taken_up
}
