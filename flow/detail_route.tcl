source flow/setup.tcl
load_design $build/grouted.odb
source flow/rules.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

# FILL
# Every row gap is filled before the router runs, so that its wires keep their spacing to the fill and decap
# cells; cells added after routing can break it.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# Signals on M2 to M7 as the rule script sets them; the reserved tracks are blockages the router keeps off.
route_until_settled $build/route_drc.rpt

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check finds nothing today. It still runs, and any
# violation it reports stops the stage.
set antennas [check_antennas -report_file $build/antenna.rpt]
if {$antennas} { error "$antennas antenna violations after routing" }

write_db $build/routed.odb
write_def $build/routed.def
write_verilog $build/routed.v
