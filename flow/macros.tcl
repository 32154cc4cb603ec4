source flow/setup.tcl
source flow/grid_settings.tcl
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
# The pins are 24 nm wide at the macro's west edge, and the router reaches them along M4 from the channel. With an
# M5 track over that span it drops vias onto the pins at the macro's edge instead, which left 2,518 violations on
# M4 along the frame buffer's columns in the derivative's first route (run r19). A column pitch of 12.528 um is a
# whole number of M5 tracks, so moving the first column west in steps of 0.216 um until its pins fall between two
# tracks clears them all.
proc pins_between_tracks {x} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set pin_width [expr {round(0.024 * $dbu)}]
    while {[expr {($origin - round($x * $dbu)) % $step}] <= $pin_width} {
        set x [expr {$x - 0.216}]
    }
    return $x
}
proc strap_distance {y} {
    set step [expr {$::m8_strap_pitch / 2}]
    set offset [expr {$y - $::core_bottom - $::m8_strap_offset}]
    set phase [expr {$offset - floor($offset / $step) * $step}]
    expr {min($phase, $step - $phase)}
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
set x [pins_between_tracks [expr {floor(($core_right - 8 * $pitch) / 0.216) * 0.216 + $channel}]]
foreach column [lsort -integer [dict keys $buffer_macros]] {
    set y $core_bottom
    foreach bank {0 1} {
        set inst [dict get $buffer_macros $column $bank]
        place_macro -macro_name [$inst getName] -location [list [expr {$x + $column * $pitch}] $y] -orientation R0 -exact
        set y [up [expr {$y + [height_of $inst]}] $grid]
    }
}

# FRAME ENTRIES
# The derivative's entry macros, four 64-bit columns of two banks, form a block of four columns of two at the west
# end of the northwest quadrant, just above the west band, between the descriptor builder below and the egress
# reader to the east. The buffer's read data cross the south side of the quadrant on their way to the egress
# reader, and a row of macros there would block M1 to M4 over part of it. The block stands unrotated with a pin
# channel west of each column, as the buffer columns do. Release 1.0 has no entry macros.
set entry_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || ![string match u_descriptor_store* [$inst getName]]} continue
    if {![regexp {bank\D*(\d+)\D.*col\D*(\d+)} [$inst getName] -> bank column]} { error "no bank and column in [$inst getName]" }
    dict set entry_macros $column $bank $inst
}
if {[dict size $entry_macros]} {
    set sample [lindex [dict values [lindex [dict values $entry_macros] 0]] 0]
    set pitch [up [expr {[width_of $sample] + $channel}] 0.216]
    set x [pins_between_tracks [up [expr {$core_left + $channel}] 0.216]]
    # The block's top and bottom edges stay 0.5 um from the centre of every M8 strap, whose via stacks otherwise
    # land on the ends of the macros' own M5 straps: with the top edge 0.05 um from a strap centre the route
    # left nine violations there and the grid a failed via (run r19). The strap positions come from the grid
    # settings that the power grid stage also reads.
    set block_height [expr {[up [height_of $sample] $grid] + [height_of $sample]}]
    set bottom [up [expr {2 * $die_height / 3}] $grid]
    while {[strap_distance $bottom] < 0.5 || [strap_distance [expr {$bottom + $block_height}]] < 0.5} {
        set bottom [expr {$bottom + $grid}]
    }
    foreach column [lsort -integer [dict keys $entry_macros]] {
        set y $bottom
        foreach bank [lsort -integer [dict keys [dict get $entry_macros $column]]] {
            set inst [dict get $entry_macros $column $bank]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
            set y [up [expr {$y + [height_of $inst]}] $grid]
        }
        set x [expr {$x + $pitch}]
    }
    set count [tcl::mathop::+ {*}[lmap stack [dict values $entry_macros] { dict size $stack }]]
    puts "entry macros: $count in [dict size $entry_macros] columns from y $bottom um"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

write_db $build/macros.odb
write_def $build/macros.def
