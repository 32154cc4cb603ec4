source flow/view_setup.tcl
set corner $::env(VIEW_CORNER)

read_corner_libraries $corner
read_routed_design $::env(VIEW_SDC)

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same wires and differ in their cells.
set options [expr {[info exists ::env(VIEW_EXTRACT_OPTIONS)] ? $::env(VIEW_EXTRACT_OPTIONS) : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$options
write_spef $view_dir/fault_injector_$corner.spef
read_spef $view_dir/fault_injector_$corner.spef

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name fault_injector_$corner $view_dir/fault_injector_$corner.lib
