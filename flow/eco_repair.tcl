set_dont_use $dont_use

# PARASITICS
# The released layout's extraction for the nets that the patch left alone, and estimates from the incremental
# global route for the cone's nets.
estimate_parasitics -global_routing
foreach corner {ss ff} { read_spef -corner $corner $::env(ECO_SPEF) }
if {$port_reference_on_extraction} { read_sdc $sdc_file }
report_worst_slack -max
report_worst_slack -min

# HELD CELLS AND NETS
# Every cell of the released layout, and every net that no new cell touches, is held while the repairs run, so
# that they size and buffer only the cone and its nets. Hold repair would otherwise pad every end of the released
# layout that sits under the ECO margin, and route thousands of nets again. The cells are locked in place as
# well, since the repairs moved one held cell of the layout by a row.
set held {}
set locked {}
set cone_nets [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set cone_nets [[$iterm getNet] getName] 1 }
        }
        continue
    }
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $cone_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco repair: [llength $held] cells and [llength $held_nets] nets held"

# SHARED NETS
# A net of the released layout that the patch reuses keeps its driver, which was sized for the old loads and is
# held below. Where the cone hangs several loads on such a net, those loads get a buffer of their own, which the
# repairs can then size and multiply; an inverter of the layout otherwise drove 35 new loads at 474 ps of slew.
# Four new loads is a chosen bound, not a derived one: up to three more input pins add a few fF to a net whose
# held driver already carries its wire, and on release 2.1 the final slew check found no driver of such a net over
# the limit (run r26).
set shared 0
foreach name [dict keys $cone_nets] {
    set net [$block findNet $name]
    if {[$net isSpecial]} continue
    set driver_new 0
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set new [expr {![dict exists $before [$inst getName]]}]
        if {[$iterm isOutputSignal]} {
            set driver_new $new
        } elseif {$new && [$iterm isInputSignal]} {
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$driver_new || [llength $loads] < 4} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $loads] -buffer_name eco_shared -net_name eco_shared
    incr shared
}
puts "eco repair: $shared shared nets buffered for their new loads"

# SLEW, SETUP AND HOLD
# Setup is repaired 20 ps past the limit and hold to the ECO margin, since the cone's nets are judged on estimates
# here and routed only afterwards.
repair_design
repair_timing -setup -setup_margin 20
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
repair_design -slew_margin 10
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
foreach inst $held { $inst setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net $held_nets { $net setDoNotTouch 0 }
report_worst_slack -max
report_worst_slack -min

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend new_cells $inst }
}
puts "eco repair: [llength $new_cells] new cells with the repairs' own"
