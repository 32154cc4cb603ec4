source flow/setup.tcl
read_db $build/grouted.odb

# Usage over capacity of every gcell of the global route, summed over the signal layers, and the macros and die
# for the picture. The router counts blockages as usage, so a gcell that is full on every layer (under a macro's
# obstructions, in the notch) is marked as blocked, with -1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers [lmap name {M2 M3 M4 M5 M6 M7} { [ord::get_db_tech] findLayer $name }]
set file [open $::env(CONGESTION_MAP) w]
set die [$block getDieArea]
puts $file "die [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]"
puts $file "notch $notch_width $notch_height"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $file "macro [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
}
set full 0
set cells 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set row {}
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set used 0
        set total 0
        set open 0
        foreach layer $layers {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            set used [expr {$used + $usage}]
            set total [expr {$total + $capacity}]
            if {$usage < $capacity} { incr open }
        }
        set worst [expr {$open ? double($used) / $total : -1}]
        lappend row [format %.2f $worst]
        if {$worst >= 0} { incr cells }
        if {$worst > 1} { incr full }
    }
    set left [expr {double([lindex $xs $i]) / $dbu}]
    set right [expr {double([lindex $xs [expr {$i + 1}]]) / $dbu}]
    puts $file "column $left $right [expr {double([lindex $ys 0]) / $dbu}] [expr {double([lindex $ys 1] - [lindex $ys 0]) / $dbu}] $row"
}
close $file
puts [format "gcells over capacity: %d of %d open gcells (%.2f%%)" $full $cells [expr {100.0 * $full / $cells}]]
