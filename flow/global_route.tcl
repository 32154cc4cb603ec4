source flow/setup.tcl
load_design $build/cts.odb
source flow/rules.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

# GLOBAL ROUTE
global_route -congestion_report_file $build/congestion.rpt

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -verbose -congestion_report_file $build/congestion.rpt

estimate_parasitics -global_routing
foreach clock {gen_clk port_clk} {
    report_checks -path_delay max -corner ss -to [all_registers -clock $clock -data_pins] -format end -group_path_count 3
}
report_checks -path_delay min -corner ff -format end -group_path_count 3
report_worst_slack -max
report_worst_slack -min

write_db $build/grouted.odb
write_def $build/grouted.def
