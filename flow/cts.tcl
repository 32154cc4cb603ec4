source flow/setup.tcl
load_design $build/placed.odb
source flow/rules.tcl
set_dont_use $dont_use

# MACRO CLOCK PINS
source flow/macro_clocks.tcl

# CLOCK TREES
# One tree for each clock. Trunk wires are estimated on M6 and M7, where the routing rule puts them. The tree
# builder's own bound on skew, below the 80 ps target to leave room for routing, comes from the tools' settings.
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : ""}]
clock_tree_synthesis -apply_ndr none {*}$tree_options

# MACRO CLOCK PINS
source flow/macro_clocks.tcl

# Every clock net above the leaf buffers takes the trunk rule.
set trunks [clock_trunk_nets]
foreach net $trunks { assign_ndr -ndr clock_trunk -net [$net getName] }
puts "clock trunk nets: [llength $trunks]"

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
