source flow/setup.tcl
load_design $::env(REPORT_ODB)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner {ss ff} { read_spef -corner $corner $::env(REPORT_SPEF) }
if {$port_reference_on_extraction} { read_sdc $sdc_file }

# SLACK
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -format end -group_path_count 5
    report_checks -path_delay max -corner $corner -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns

# SLEW, CAPACITANCE AND FANOUT
report_check_types -max_slew -max_capacitance -max_fanout -violators
