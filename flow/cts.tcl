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
