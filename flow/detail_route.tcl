source flow/setup.tcl
load_design $build/grouted.odb
source flow/rules.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

# DETAILED ROUTE
# Signals on M2 to M7 as the rule script sets them; the reserved tracks are blockages the router keeps off.
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $build/routed.odb
write_def $build/routed.def
write_verilog $build/routed.v
