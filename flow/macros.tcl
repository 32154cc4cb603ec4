source flow/setup.tcl
load_design $build/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Pins of both macro types lie on their west edge, on M4. A macro's origin on a multiple of 2.16 um puts those
# pins on M4 tracks and its edges on row boundaries.
set channel 4.0
set grid 2.16
proc up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
            lappend found [list $index $inst]
        }
    }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}
proc width_of {inst} { expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc height_of {inst} { expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# RULE TABLE
# Three macros in a row at the west end of the south edge, each with its pin channel on its west side, so the
# channels open to the north only.
set rule_macros [macros_of fakeram_256x64 {g_ram\D*(\d+)}]
if {[llength $rule_macros] != 3} { error "expected 3 rule macros, found [llength $rule_macros]" }
set x [expr {$core_left + $channel}]
foreach inst $rule_macros {
    set x [up $x 0.216]
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0 -exact
    set x [expr {$x + [width_of $inst] + $channel}]
}

# FRAME BUFFER
# Eight columns of two, column c holding bytes 8c to 8c+7 of each beat, bank 0 below bank 1. The block sits in
# the southeast corner under the notch, with the write data arriving from the west over the pin channels.
set buffer_macros {}
foreach inst [macros_of fakeregfile_128x64 {g_bank\D*(\d+)}] {
    regexp {g_bank\D*(\d+)\D+g_col\D*(\d+)} [$inst getName] -> bank column
    dict set buffer_macros $column $bank $inst
}
if {[dict size $buffer_macros] != 8} { error "expected 8 buffer columns, found [dict size $buffer_macros]" }
set sample [dict get $buffer_macros 0 0]
set pitch [up [expr {[width_of $sample] + $channel}] 0.216]
set x [expr {floor(($core_right - 8 * $pitch) / 0.216) * 0.216 + $channel}]
foreach column [lsort -integer [dict keys $buffer_macros]] {
    set y $core_bottom
    foreach bank {0 1} {
        set inst [dict get $buffer_macros $column $bank]
        place_macro -macro_name [$inst getName] -location [list [expr {$x + $column * $pitch}] $y] -orientation R0 -exact
        set y [up [expr {$y + [height_of $inst]}] $grid]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

write_db $build/macros.odb
write_def $build/macros.def
