source flow/setup.tcl
load_design $build/stitched.odb
source flow/rules.tcl
set_dont_use $dont_use

# REPAIR
# The scan enable and the chains' long port wires get their buffer trees here, and setup a first repair under
# ideal clocks; the clocks wait for the tree, hold for the tree's latencies.
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# TIMING
# Ideal clocks at the slow corner, before the tree.
estimate_parasitics -placement
foreach clock {gen_clk port_clk} {
    report_checks -path_delay max -corner ss -to [all_registers -clock $clock -data_pins] -format end -group_path_count 3
}
report_checks -path_delay min -corner ff -format end -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
