source flow/setup.tcl
load_design $build/routed.odb
source flow/rules.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

# PARASITICS
# Sign-off's SPEF of the routed database, one for each corner, is read where its folder is given (ECO_SPEF_DIR
# holding SS.spef and FF.spef). Otherwise the nets are estimated from the routes, because the extractor refuses
# a database that still holds router markers.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach {corner file} {ss SS.spef ff FF.spef} { read_spef -corner $corner $::env(ECO_SPEF_DIR)/$file }
} else {
    estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min

# REPAIR
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells

# Cells that the repair left as they were are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "eco: [llength $changed] new or resized cells"

# The wires of every net on a new, resized or moved cell are taken up and routed again.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco: wires of $rerouted nets taken up"
global_route -end_incremental -congestion_report_file $build/eco/congestion.rpt

# ROUTE AND FILL
# The router also goes on from the routed database's own leftover markers, so this call runs even where the
# repair changed nothing.
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/eco/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set antennas [check_antennas -report_file $build/eco/antenna.rpt]
if {$antennas} { error "$antennas antenna violations after the ECO route" }

estimate_parasitics -global_routing
foreach clock {gen_clk port_clk} {
    report_checks -path_delay max -corner ss -to [all_registers -clock $clock -data_pins] -format end -group_path_count 3
}
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min

write_db $build/final.odb
file mkdir $build/final
write_def $build/final/fault_injector.def
write_verilog $build/final.v
