source flow/view_setup.tcl
read_db $view_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# PINS AND OCCUPIED LAYERS
# The tool's abstract gives the pins and the layers in use. Its obstructions cover the bounding rectangle, so
# they are replaced below by the L-shaped outline, with the reserved tracks left open.
set raw $view_dir/fault_injector_occupied.lef
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} { error "no obstructions in $raw" }
set obstructed [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$section]]
set obstructed [dict values $obstructed]

# OUTLINE
# The die polygon is cut into horizontal slabs, each a list of x ranges inside the polygon.
set points [$block getDieAreaPolygon]
set points [$points getPoints]
set levels [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
set outline {}
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $start x0 y0
        lassign $end x1 y1
        if {$x0 == $x1 && min($y0, $y1) < $middle && max($y0, $y1) > $middle} { lappend crossings $x0 }
    }
    foreach {left right} [lsort -integer $crossings] { lappend outline [list $left $low $right $high] }
}

# RESERVED TRACKS
# Every fourth M7 track and every eighth M6 track, counted from the first track of the grid, as the rule script
# blocks them. Each stays open for a wire of minimum width at minimum spacing from the block's metal.
set reserved_rules {M7 4 M6 8}
set corridors {}
foreach {name every} $reserved_rules {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set open {}
    for {set index 0} {$index < [llength $positions]} {incr index $every} {
        set position [lindex $positions $index]
        lappend open [expr {$position - $reach}] [expr {$position + $reach}]
    }
    dict set corridors $name [list $vertical $open]
}

# OBSTRUCTIONS
proc microns {values} {
    join [lmap value $values { format %.3f [expr {double($value) / $::dbu}] }] " "
}
set lines [list "  OBS"]
foreach name $obstructed {
    lappend lines "    LAYER $name ;"
    foreach box $outline {
        lassign $box x0 y0 x1 y1
        if {![dict exists $corridors $name]} {
            lappend lines "      RECT [microns $box] ;"
            continue
        }
        lassign [dict get $corridors $name] vertical open
        set from [expr {$vertical ? $x0 : $y0}]
        set to [expr {$vertical ? $x1 : $y1}]
        foreach {gap_low gap_high} [concat $open [list $to $to]] {
            set stop [expr {min($gap_low, $to)}]
            if {$stop > $from} {
                set rect [expr {$vertical ? [list $from $y0 $stop $y1] : [list $x0 $from $x1 $stop]}]
                lappend lines "      RECT [microns $rect] ;"
            }
            set from [expr {max($from, $gap_high)}]
            if {$from >= $to} break
        }
    }
}
lappend lines "  END" ""
set text [string replace $text [expr {[lindex $section 0] + 1}] [lindex $section 1] [join $lines "\n"]]

set file [open $view_dir/fault_injector.lef w]
puts -nonewline $file $text
close $file
