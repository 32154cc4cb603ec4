source flow/setup.tcl
load_design $build/placed.odb
source flow/rules.tcl
set_dont_use $dont_use

# MACRO CLOCK PINS
source flow/macro_clocks.tcl

# CLOCK TREES
# One tree for each clock. Trunk wires are estimated on M6 and M7, where the routing layers put them. The tree
# builder's own bound on skew, below the 80 ps target to leave room for routing, comes from the tools' settings.
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : ""}]
clock_tree_synthesis -apply_ndr none {*}$tree_options

# CLOCK ROOTS
# The tree builder left the derivative's gen_clk root buffer 1.8 um from its pin, and the router joined the two
# on M2 (run r19). A root buffer that stands within root_reach um of its clock pin is moved halfway from the pin
# to the mean of its loads, so that the pin's net and the buffer's own are both long enough to be routed on the
# trunk layers.
set root_reach 10
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach clock [all_clocks] {
    set bterm [$block findBTerm [get_name $clock]]
    if {$bterm eq "NULL"} continue
    set loads [lsearch -all -inline -not [[$bterm getNet] getITerms] NULL]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lassign [[lindex $loads 0] getAvgXY] found root_x root_y
    if {abs($root_x - $pin_x) + abs($root_y - $pin_y) > $root_reach * $dbu} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set x [expr {round(($pin_x + $sum_x / $count) / 2)}]
    set y [expr {round(($pin_y + $sum_y / $count) / 2)}]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    puts [format "clock root %s moved to %.2f %.2f um" [$root getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# MACRO CLOCK PINS
source flow/macro_clocks.tcl

# A cell that drives one load is placed against the side of the load that holds the pin, in the load's row and
# mirrored where needed, so that its output pin faces the load's input pin.
proc place_against {inst pin} {
    set load [$pin getInst]
    set box [$load getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    set orient [$load getOrient]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - [[$inst getMaster] getWidth]}]
    } else {
        set x [$box xMax]
        set orient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    }
    $inst setOrient $orient
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
}

# A cell is placed in the row next to another cell, with its pin on their shared net over the other's pin.
proc place_beside {inst pin} {
    set block [ord::get_db_block]
    lassign [$pin getAvgXY] found pin_x pin_y
    set other [[$pin getInst] getBBox]
    set own_pin ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net eq [$pin getNet]} { set own_pin [$iterm getMTerm] }
    }
    set offset [expr {([[$own_pin getBBox] xMin] + [[$own_pin getBBox] xMax]) / 2}]
    set height [expr {[$other yMax] - [$other yMin]}]
    foreach y [list [expr {[$other yMax]}] [expr {[$other yMin] - $height}]] {
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] != $y} continue
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {$pin_x - $offset}] $y
            $inst setPlacementStatus PLACED
            return 1
        }
    }
    return 0
}

# CLOCK GATE DRIVERS
# The router holds a clock net to M6 and M7 only where it reaches no register clock pin, and it counts the clock
# pin of a clock gate as one, so the tree nets that end at the gates were routed on M2 to M5. Each gate on such a
# net gets a small buffer of its own in place of the net's driver, fed from the driver's input and placed against
# the gate's clock pin, and a driver left without loads is removed. The net above then reaches buffers alone, and
# the short net from each buffer to its gate stays within reach of its pins. The buffers stand at the driver's
# level rather than behind it, so the gated branches keep their latency. The repairs are kept off them.
set gate_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set gate_tolerance [expr {[info exists ::env(CLOCK_GATE_TOLERANCE)] ? $::env(CLOCK_GATE_TOLERANCE) : ""}]
set copies 0
foreach net [clock_trunk_nets] {
    set driver ""
    set gates {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {![$iterm isInputSignal]} {
            continue
        } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            incr others
        }
    }
    if {$driver eq "" || ![llength $gates] || [llength [$net getBTerms]]} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    foreach pin $gates {
        set copy [odb::dbInst_create $block $gate_buffer clock_gate_buffer$copies]
        set copy_net [odb::dbNet_create $block clock_gate_buffer${copies}_net]
        $copy_net setSigType CLOCK
        $pin disconnect
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        $pin connect $copy_net
        place_beside $copy $pin
        set_dont_touch [get_cells clock_gate_buffer$copies]
        incr copies
    }
    if {!$others} {
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
puts "clock gate buffers: $copies"

# GATE LATENCY
# Where the level sets a tolerance, the registers behind each clock gate are brought back within it of their
# domain's mean arrival. The buffer beside the gate takes its driver's level, but not its delay: in release 2.2
# the gates that the tree had hung one level below the root came 20 ps early, since the root then drove their
# wire, and the gates behind one long leaf net came late, which left port_clk at 83.6 ps of skew. A late gate's
# buffer is fed from one level higher, and an early one gets buffers in front of it, each placed beside the next,
# while its registers stay early. Gates of the macro groups are left as their groups were built.
proc gated_sinks {gate} {
    set sinks {}
    set waiting [list [[$gate findITerm GCLK] getNet]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} { return {} }
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                lappend waiting [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}
proc sink_mean {sinks} {
    set total 0.0
    foreach iterm $sinks { set total [expr {$total + [get_property [pin_of $iterm] arrival_max_rise]}] }
    expr {$total / [llength $sinks]}
}
if {$gate_tolerance ne ""} {
    set raised 0
    set delayed 0
    estimate_parasitics -placement
    set domain_mean [dict create]
    foreach clock [all_clocks] {
        set total 0.0
        set pins [all_registers -clock $clock -edge_triggered -clock_pins]
        foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
        dict set domain_mean [get_name $clock] [expr {$total / [llength $pins]}]
    }
    for {set index 0} {$index < $copies} {incr index} {
        set copy [$block findInst clock_gate_buffer$index]
        foreach iterm [[[$copy findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { set gate [$iterm getInst] }
        }
        set sinks [gated_sinks $gate]
        if {![llength $sinks]} continue
        set clock [get_name [lindex [get_property [pin_of [lindex $sinks 0]] clocks] 0]]
        set wanted [dict get $domain_mean $clock]
        $copy setDoNotTouch 0
        set added {}
        set late [expr {[sink_mean $sinks] - $wanted}]
        if {$late > $gate_tolerance} {
            set above [driver_of [[$copy findITerm A] getNet]]
            if {$above ne "" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
                set higher [[[$above getInst] findITerm A] getNet]
                [$copy findITerm A] disconnect
                [$copy findITerm A] connect $higher
                incr raised
                estimate_parasitics -placement
                set late [expr {[sink_mean $sinks] - $wanted}]
            }
        }
        set next $copy
        for {set step 0} {$step < 4 && $late < -$gate_tolerance} {incr step} {
            set delay [odb::dbInst_create $block $gate_buffer clock_gate_delay$delayed]
            set delay_net [odb::dbNet_create $block clock_gate_delay${delayed}_net]
            $delay_net setSigType CLOCK
            set input [[$next findITerm A] getNet]
            [$next findITerm A] disconnect
            [$delay findITerm A] connect $input
            [$delay findITerm Y] connect $delay_net
            [$next findITerm A] connect $delay_net
            place_beside $delay [$next findITerm A]
            lappend added $delay
            incr delayed
            set next $delay
            estimate_parasitics -placement
            set late [expr {[sink_mean $sinks] - $wanted}]
        }
        foreach inst [concat [list $copy] $added] { $inst setDoNotTouch 1 }
        puts [format "gate %s: registers %.1f ps from the domain's mean" [$gate getName] $late]
    }
    puts "gate latency: $raised gate buffers fed from a level higher, $delayed delay buffers"
}

# SHORT TRUNK NETS
# The router takes a trunk net whose driver stands a few microns from its only load along M2 and M3, whatever
# its layers, because a climb to M6 and back costs more than the span. Such drivers (delay buffers of the tree
# and of the macro trees) are moved against their load as well.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach net [clock_trunk_nets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isFixed]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [[lindex $loads 0] getAvgXY] found load_x load_y
    set span [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
    if {$span < 0.8 * $dbu || $span > 8 * $dbu} continue
    place_against $inst [lindex $loads 0]
    incr moved
}
detailed_placement
puts "drivers placed against their load: $moved"

# The trunk nets get no wide rule. The router keeps no double width on M6 and M7, where the cuts beneath would
# have to be as wide, and writes such wire at the least width. The rule's double spacing still left room for one
# trunk wire where three plain wires fit between reserved M7 tracks, and for three where seven fit on M6, so the
# global router moved the trunk runs that did not fit down to M4 and M5.
puts "clock trunk nets: [llength [clock_trunk_nets]]"

# SCAN ORDER
source flow/scan_order.tcl

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the constraints are read again once the tree
# stands.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_design
repair_timing -setup

# Hold repair may use the delay cells, which give several buffers' delay in one cell; the platform bars them with
# the other thinnest cells, so they are freed for this call alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement

# SHORT CLOCK SPANS
# A trunk net's load that stands one to three microns from its driver is wired on M2 or M3 beside the cells, whatever
# the net's layers, and that wire reaches further from the pins than the trunk layers allow. Each such load, or
# else a single-load driver, is moved to the row next to the other cell, with its pin over the other's pin, and
# kept there: the later stages' legalisation had moved some back.
proc short_clock_spans {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set spans {}
    foreach net [clock_trunk_nets] {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach load $loads {
            lassign [$load getAvgXY] found load_x load_y
            set span [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
            if {$span > 0.8 * $dbu && $span < 3 * $dbu} { lappend spans $driver $load [llength $loads] }
        }
    }
    return $spans
}
set kept {}
foreach {driver load count} [short_clock_spans] {
    set load_inst [$load getInst]
    set driver_inst [$driver getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$load_inst getMaster] getName]] && ![$load_inst isFixed]} {
        if {[place_beside $load_inst $driver]} { lappend kept $load_inst }
    } elseif {$count == 1 && [regexp {^(BUF|INV|CKINV)} [[$driver_inst getMaster] getName]] && ![$driver_inst isFixed]} {
        if {[place_beside $driver_inst $load]} { lappend kept $driver_inst }
    }
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus FIRM }
puts "short clock spans: [llength $kept] cells moved and fixed, [expr {[llength [short_clock_spans]] / 3}] spans left"

# Where the rows beside a cell are full, legalisation can push a cell set beside it away again, or push the
# partner instead: four clock gate buffers of the derivative ended 1.5 to 2 um from their gates and were wired
# on M2 and M3 (run r19). With clock_span_rounds above zero, each span left is mended once more. The cell goes
# to the nearest spot, in the rows up to two above and below its partner with the pins within a few sites, that
# no fixed cell or blockage takes, and both cells are fixed before legalisation, which then moves other cells.
proc fixed_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list NULL [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc place_free {inst pin boxes} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set height [$site getHeight]
    lassign [$pin getAvgXY] found pin_x pin_y
    set own_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] eq [$pin getNet]} { set own_pin [$iterm getMTerm] }
    }
    set offset [expr {([[$own_pin getBBox] xMin] + [[$own_pin getBBox] xMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set partner [[$pin getInst] getBBox]
    set near {}
    foreach entry $boxes {
        lassign $entry other x0 y0 x1 y1
        if {$other eq $inst || $x1 < [$partner xMin] - 4 * $width || $x0 > [$partner xMax] + 4 * $width} continue
        if {$y1 < [$partner yMin] - 3 * $height || $y0 > [$partner yMax] + 3 * $height} continue
        lappend near [list [expr {$x0 - $step}] $y0 [expr {$x1 + $step}] $y1]
    }
    set candidates {}
    foreach rows {1 -1 2 -2} {
        set y [expr {[$partner yMin] + $rows * $height}]
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
            set x [expr {(($pin_x - $offset) / $step + $shift) * $step}]
            lappend candidates [list [expr {abs($rows) * $height + abs($shift) * $step}] $x $y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        set row ""
        foreach each [$block getRows] {
            set box [$each getBBox]
            if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} { set row $each; break }
        }
        if {$row eq ""} continue
        set taken 0
        foreach box $near {
            lassign $box x0 y0 x1 y1
            if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} { set taken 1; break }
        }
        if {$taken} continue
        $inst setPlacementStatus PLACED
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        [$pin getInst] setPlacementStatus FIRM
        return 1
    }
    return 0
}

for {set round 0} {$round < $clock_span_rounds} {incr round} {
    set spans [short_clock_spans]
    if {![llength $spans]} break
    set boxes [fixed_boxes]
    set mended 0
    foreach {driver load count} $spans {
        set load_inst [$load getInst]
        set driver_inst [$driver getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$load_inst getMaster] getName]] && [$load_inst getPlacementStatus] ne "FIXED"} {
            set moved [place_free $load_inst $driver $boxes]
            set mover $load_inst
        } elseif {$count == 1 && [regexp {^(BUF|INV|CKINV)} [[$driver_inst getMaster] getName]] \
                      && [$driver_inst getPlacementStatus] ne "FIXED"} {
            set moved [place_free $driver_inst $load $boxes]
            set mover $driver_inst
        } else {
            continue
        }
        if {!$moved} continue
        set box [$mover getBBox]
        lappend boxes [list $mover [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr mended
    }
    detailed_placement
    puts "short clock spans, round [expr {$round + 1}]: $mended mended, [expr {[llength [short_clock_spans]] / 3}] left"
}

# A partner fixed in a round is not among that round's fixed boxes, so a later cell of the round can land on it:
# in release 2.2's first trees three buffers did, and the check below stopped on the overlap. Cells kept in place
# that overlap are freed for legalisation once more, which leaves those spans unmended.
if {[catch {check_placement} message]} {
    set kept_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} { lappend kept_cells $inst }
    }
    set freed {}
    foreach first $kept_cells {
        set a [$first getBBox]
        foreach second $kept_cells {
            if {$first eq $second} continue
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend freed $first
                break
            }
        }
    }
    foreach inst $freed { $inst setPlacementStatus PLACED }
    detailed_placement
    puts "kept cells that overlapped, freed: [llength $freed]"
}
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -corner ss
report_clock_skew -hold -corner ff
foreach clock {gen_clk port_clk} {
    report_checks -path_delay max -corner ss -to [all_registers -clock $clock -data_pins] -format end -group_path_count 3
}
report_checks -path_delay min -corner ff -format end -group_path_count 3
report_worst_slack -max
report_worst_slack -min

write_db $build/cts.odb
write_def $build/cts.def
