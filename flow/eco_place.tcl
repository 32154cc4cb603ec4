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

# A master swapped for one of the same size and pin shapes, such as the same cell in another threshold voltage,
# fits the cell's place and its wires as they stand.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}
proc same_footprint {from to} {
    expr {[$from getWidth] == [$to getWidth] && [$from getHeight] == [$to getHeight]
          && [pin_shapes $from] eq [pin_shapes $to]}
}
