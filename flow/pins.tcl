source flow/setup.tcl
load_design $build/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_edge [expr {$die_width - $notch_width}]
set notch_bottom [expr {$die_height - $notch_height}]

# Pins on the two vertical edges take M4, which meets the macro pins without a turn; those on the south edge M5.
# M6 and M7 carry the reserved tracks, so no pin goes there.
set_pin_length -hor_length 0.5 -ver_length 0.5

# CLOCKS
# Each clock enters in the middle of its edge, nearest the middle of its registers.
place_pin -pin_name gen_clk -layer M4 -location [list 0.25 [expr {0.012 + round(($die_height / 2 - 0.012) / 0.048) * 0.048}]] -pin_size {0.5 0.024}

# GENERATOR LINK
# The lower two thirds of the west edge, beside the input stage and the parser.
set_io_pin_constraint -pin_names [get_ports {gen_rst_n rx_*}] -region left:[expr {$core_margin}]-[expr {2 * $die_height / 3}]

# MAC LINK
# The inner vertical edge of the notch, where the MAC abuts. The placer's edge regions follow the bounding box,
# so these pins are laid by hand: byte lanes in order from the bottom, each lane's eight data bits beside its
# keep bit, and the clock with the controls in the middle.
set lanes {}
for {set lane 0} {$lane < 64} {incr lane} {
    set pins {}
    for {set bit 0} {$bit < 8} {incr bit} { lappend pins "tx_data\[[expr {8 * $lane + $bit}]\]" }
    lappend lanes [concat $pins "tx_keep\[$lane\]"]
}
set order [concat {*}[lrange $lanes 0 31] port_rst_n tx_valid port_clk tx_ready tx_last {*}[lrange $lanes 32 end]]
set track 0.048
set first [expr {$notch_bottom + $core_margin}]
set steps [expr {int(($die_height - $core_margin - $first) / $track / [llength $order])}]
set y [expr {$first + (($die_height - $core_margin - $first) - $steps * $track * ([llength $order] - 1)) / 2}]
set y [expr {0.012 + round(($y - 0.012) / $track) * $track}]
foreach name $order {
    place_pin -pin_name $name -layer M4 -location [list [expr {$notch_edge - 0.25}] $y] -pin_size {0.5 0.024}
    set y [expr {$y + $steps * $track}]
}

# SCAN
# The stretch of the south edge between the rule macros and the frame buffer, where no macro covers the pins.
# Only the macros that stand on the core's south edge bound it.
set gap_left 0
set gap_right $die_width
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] != [[$block getCoreArea] yMin]} continue
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set gap_left [expr {max($gap_left, $right)}]
    } else {
        set gap_right [expr {min($gap_right, $left)}]
    }
}
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:[expr {$gap_left + 1}]-[expr {$gap_right - 5}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# RELEASED PINS
# A level that replaces a release on the chip takes every signal pin from that release's list instead: the placer
# above follows the netlist, and release 2.2's own netlist moved 606 of release 2.1's pins.
if {[info exists ::env(PIN_LIST)] && $::env(PIN_LIST) ne ""} {
    set placed 0
    foreach line [split [read [open $::env(PIN_LIST)]] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    set ports 0
    foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr ports } }
    if {$placed != $ports} { error "pins: $placed listed, $ports signal ports" }
    puts "pins: $placed placed from $::env(PIN_LIST)"
}

write_db $build/pins.odb
write_def $build/pins.def
