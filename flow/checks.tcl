source flow/setup.tcl
load_design $build/placed.odb
set mode $::env(CHECK_MODE)
set block [ord::get_db_block]
file mkdir $build/checks

# UNCONSTRAINED ENDPOINTS
# Each mode lists its own; an endpoint fails only if no mode times it. An endpoint that only a maximum delay
# bounds, such as a reset synchronizer's first stage, counts as timed.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set file [open $build/checks/unconstrained_$mode.txt w]
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set literal [string map {[ \[ ] \]} $name]
    set object [get_ports -quiet $literal]
    if {![llength $object]} { set object [get_pins -quiet $literal] }
    if {[llength $object]} {
        set slack [get_property $object slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e29} continue
    }
    puts $file $name
}
close $file

# MACROS
# Inside the L-shaped core, on the manufacturing grid, fixed, unrotated and clear of each other.
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set notch [list [expr {[[$block getDieArea] xMax] - round($notch_width * $dbu)}] [expr {[[$block getDieArea] yMax] - round($notch_height * $dbu)}]]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { lappend faults "$name is [$inst getPlacementStatus]" }
    if {[$inst getOrient] ne "R0"} { lappend faults "$name is [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || ([$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1])} {
        lappend faults "$name lies outside the core"
    }
    foreach {other low_x low_y high_x high_y} $boxes {
        if {[$box xMin] < $high_x && $low_x < [$box xMax] && [$box yMin] < $high_y && $low_y < [$box yMax]} {
            lappend faults "$name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[llength $faults]} { error "illegal macros: [join $faults {; }]" }
puts "macros: [expr {[llength $boxes] / 5}] legal"

# SUPPLIES
# Every supply pin on its net, and each net's grid in one piece down to the rails and the macros' pins.
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $open]} { error "[llength $open] supply pins are unconnected, such as [lindex $open 0]" }
check_power_grid -net VDD
check_power_grid -net VSS
