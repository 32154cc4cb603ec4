set passed 0
set failed 0
proc result {ok text} {
    if {$ok} {
        puts "PASS  $text"
        incr ::passed
    } else {
        puts "FAIL  $text"
        incr ::failed
    }
}
proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

# KIT, DESIGN AND FLOORPLAN
# An L of 20 x 20 um with an 8 x 8 um notch to the northeast, the kit's rows and tracks, and three cells. Of the
# flow's settings only the notch's size is set before the rule script.
proc read_floorplan {} {
    set platform /opt/orfs/flow/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_verilog tests/cases/rule_view_design.v
    link_design rule_view_design
    initialize_floorplan -die_area {0 0 20 0 20 12 12 12 12 20 0 20} \
        -core_area {1.08 1.08 18.92 1.08 18.92 10.92 10.92 10.92 10.92 18.92 1.08 18.92} -site asap7sc7p5t
    source $platform/openRoad/make_tracks.tcl
    set block [ord::get_db_block]
    result [expr {[llength [$block getTrackGrids]] > 0 && [llength [$block getRows]] > 0}] \
        "floorplan: [llength [$block getRows]] rows, tracks on [llength [$block getTrackGrids]] layers"
}
read_floorplan
set notch_width 8
set notch_height 8

# RULE SCRIPT
# The L-shaped die already blocks the notch on every layer, and only what the script adds is read back.
proc blockages {} {
    set found {}
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $found
}
set floorplan_blockages [blockages]
if {[catch {source $::env(RULE_VIEW)} message]} {
    result 0 "rule view: $::env(RULE_VIEW) stopped: [lindex [split $message \n] 0]"
    finish
}
result 1 "rule view: $::env(RULE_VIEW) ran to the end"
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ROUTING LAYERS
proc layer_range {low high} {
    set tech [ord::get_db_tech]
    if {$low < 1 || $high < $low} { return "none" }
    return "[[$tech findRoutingLayer $low] getName]-[[$tech findRoutingLayer $high] getName]"
}
set signal [layer_range [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
set clock [layer_range [$block getMinLayerForClock] [$block getMaxLayerForClock]]
result [expr {$signal eq "M2-M7"}] "signal layers: $signal"
result [expr {$clock eq "M6-M7"}] "clock layers: $clock"

# RESERVED TRACKS
# One blockage of the wire's width on every fourth M7 and every eighth M6 track from the grid's first, across the
# die and stopped at the notch, and no other blockage.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set notch_left [expr {[$die xMax] - round($notch_width * $dbu)}]
set notch_low [expr {[$die yMax] - round($notch_height * $dbu)}]
set blockages [dict create]
foreach blockage [blockages] {
    if {$blockage ni $floorplan_blockages} { dict lappend blockages [lindex $blockage 0] [lrange $blockage 1 end] }
}
foreach {name every} {M7 4 M6 8} {
    set layer [$tech findLayer $name]
    set half [expr {[$layer getWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set expected {}
    set stopped 0
    for {set index 0} {$index < [llength $tracks]} {incr index $every} {
        set position [lindex $tracks $index]
        if {$vertical} {
            set end [expr {$position > $notch_left ? $notch_low : [$die yMax]}]
            lappend expected [list [expr {$position - $half}] [$die yMin] [expr {$position + $half}] $end]
        } else {
            set end [expr {$position > $notch_low ? $notch_left : [$die xMax]}]
            lappend expected [list [$die xMin] [expr {$position - $half}] $end [expr {$position + $half}]]
        }
        if {$end != ($vertical ? [$die yMax] : [$die xMax])} { incr stopped }
    }
    set found [expr {[dict exists $blockages $name] ? [dict get $blockages $name] : {}}]
    result [expr {[lsort $found] eq [lsort $expected]}] \
        "reserved tracks $name: [llength $found] blockages, [llength $expected] expected (every $every of\
        [llength $tracks] tracks, $stopped stopped at the notch)"
    dict unset blockages $name
}
result [expr {[dict size $blockages] == 0}] \
    "reserved tracks: [expr {[dict size $blockages] ? "blockages added on [join [dict keys $blockages] {, }]" : "no blockage added on other layers"}]"

# PADDING
# The cells stand in the first row with the given free sites between them. u_left and u_right have five signal
# pins and take no padding, u_dense has six and keeps one free site on each side, so check_placement must find
# padding faults exactly where a neighbour comes closer to it.
set row [lindex [$block getRows] 0]
set site [[$row getSite] getWidth]
proc arrange {cells} {
    set block [ord::get_db_block]
    lassign [[lindex [$block getRows] 0] getOrigin] x y
    set x [expr {$x + 4 * $::site}]
    foreach {name gap} $cells {
        set inst [$block findInst $name]
        $inst setLocation $x $y
        $inst setOrient R0
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth] + $gap * $::site}]
    }
}
proc placement_faults {} {
    set block [ord::get_db_block]
    foreach category [$block getMarkerCategories] { odb::dbMarkerCategory_destroy $category }
    catch {check_placement}
    set faults {}
    foreach tool [$block getMarkerCategories] {
        foreach category [$tool getMarkerCategories] {
            set count [llength [$category getMarkers]]
            if {$count} { lappend faults "[$category getName] $count" }
        }
    }
    return $faults
}
foreach {cells expected text} {
    {u_left 0 u_right 4 u_dense 0} none "five-pin cells abut"
    {u_left 1 u_dense 1 u_right 0} none "one free site on each side of the six-pin cell"
    {u_left 0 u_dense 1 u_right 0} padding "a neighbour abuts the six-pin cell's left side"
    {u_left 1 u_dense 0 u_right 0} padding "a neighbour abuts the six-pin cell's right side"
} {
    arrange $cells
    set faults [placement_faults]
    if {$expected eq "none"} {
        set ok [expr {[llength $faults] == 0}]
    } else {
        set ok [expr {[llength $faults] == 1 && [string match "Padding_failures *" [lindex $faults 0]]}]
    }
    result $ok "padding: $text, placement faults: [expr {[llength $faults] ? [join $faults {, }] : {none}}]"
}

finish
