source flow/setup.tcl
load_design $build/scan.odb
source flow/rules.tcl
set_dont_use $dont_use

# DENSITY
# The logic that fans in to these registers is wire-bound: the realigner's byte rotator and the parser's field
# extractors, where the padding and the reserved tracks already take routing. Its cells get a wider spacing, so
# the placer spreads them.
set wire_bound {{u_realigner\.(rotated|out_data)\y} {u_header_parser\.u_stage\d+\.data_out\y}}
set wire_bound_padding 2

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential]}
}
# The cells of the combinational cones in front of the given registers, found through the database's nets.
proc cone_cells {registers} {
    set found [dict create]
    set waiting {}
    foreach register $registers {
        foreach iterm [$register getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend waiting [$iterm getNet] }
        }
    }
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] || [dict exists $found $inst]} continue
            dict set found $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend waiting [$input getNet] }
            }
        }
    }
    dict keys $found
}
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $wire_bound {
        if {[regexp $pattern [$inst getName]]} { lappend registers $inst; break }
    }
}
set spread [cone_cells $registers]
if {[llength $spread]} {
    set_placement_padding -instances $spread -left $wire_bound_padding -right $wire_bound_padding
}
puts "wire-bound cones: [llength $registers] registers, [llength $spread] cells"

# The northwest quadrant, between the domain boundary and the notch, holds most of the port side's registers and
# their multiplexers; it gets a density budget of its own, below the placer's target.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set quadrant [list [expr {double([$core xMin]) / $dbu}] [expr {$die_height / 2}] \
                   [expr {$die_width - $notch_width - $core_margin}] [expr {double([$core yMax]) / $dbu}]]
set budget [create_blockage -region $quadrant -max_density $northwest_density]

# GLOBAL PLACEMENT
estimate_parasitics -placement
global_placement -timing_driven -density $placement_density

# The budget steers the global placer only; the taps under it must stay legal for detailed placement.
odb::dbBlockage_destroy $budget

write_db $build/global.odb
write_def $build/global.def
