# Sourced by every stage once its database is read. Each rule only tightens what the kit's own files allow.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PADDING
# A cell with six or more signal pins keeps one empty site on each side. Pin-dense cells crowd the lower metals
# with shapes that must split between the two masks; the separation between neighbouring cells keeps the
# decomposition of each cell independent of its neighbours ("Double-patterning design challenges", section
# "Separators, violations and cuts").
set dense {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore] || [$master getType] ne "CORE"} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals >= 6} { lappend dense $master }
    }
}
set_placement_padding -masters $dense -left 1 -right 1

# ROUTING LAYERS
# Signals route on M2 to M7, and M8 and M9 carry power only. Clock nets above the leaf buffers route on M6 and M7
# alone: on the double-patterned layers below, the overlay between the two masks spreads a wire's RC, which a
# clock trunk turns into skew (the paper on design-technology co-optimization
# for cost-effective double-patterning at the 20nm node, section 3.5 "Double-Patterning aware Timing").
set_routing_layers -signal M2-M7 -clock M6-M7

# Clock nets above the leaf buffers, found by their loads once the tree is built.
proc clock_trunk_nets {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]])} {
                set leaf 1
                break
            }
        }
        if {!$leaf} { lappend trunks $net }
    }
    return $trunks
}

# RESERVED TRACKS
# Every fourth M7 track and every eighth M6 track, counted from the first track of the block's grid, belong to
# the chip's SerDes control and telemetry routes over the port. Each becomes a routing blockage of one wire's
# width, clipped to the L-shaped die.
proc reserved_tracks {layer_name every} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set positions [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set reserved {}
    for {set index 0} {$index < [llength $positions]} {incr index $every} {
        lappend reserved [lindex $positions $index]
    }
    return $reserved
}
set reserved_rules {M7 4 M6 8}
set marked 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] in {M6 M7} && min([$box getDX], [$box getDY]) == [$layer getWidth]} { incr marked }
}
if {!$marked} {
    set die [$block getDieArea]
    set notch_left [expr {[$die xMax] - round($::notch_width * [$block getDbUnitsPerMicron])}]
    set notch_low [expr {[$die yMax] - round($::notch_height * [$block getDbUnitsPerMicron])}]
    foreach {name every} $reserved_rules {
        set layer [$tech findLayer $name]
        set half [expr {[$layer getWidth] / 2}]
        foreach position [reserved_tracks $name $every] {
            if {[$layer getDirection] eq "VERTICAL"} {
                set top [expr {$position > $notch_left ? $notch_low : [$die yMax]}]
                odb::dbObstruction_create $block $layer [expr {$position - $half}] [$die yMin] [expr {$position + $half}] $top
            } else {
                set right [expr {$position > $notch_low ? $notch_left : [$die xMax]}]
                odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half}] $right [expr {$position + $half}]
            }
        }
    }
}

# CLOCK TRUNKS IN DETAILED ROUTING
# The layer setting above binds the global router alone. The detailed router took short runs of four trunk nets
# down to M5, off their guides, between an M6 trunk and a leaf buffer's pin (run r19). Where the level sets
# clock_trunk_routing, the trunk nets are held to M6 and M7 in every routing step by the router's own per-net
# setting, which the tools' hook applies.
if {$clock_trunk_routing} {
    if {![info exists ::env(CLOCK_ROUTING_HOOK)]} { error "clock_trunk_routing is set and CLOCK_ROUTING_HOOK is not" }
    source $::env(CLOCK_ROUTING_HOOK)
}
