source flow/view_setup.tcl
set corner $::env(VIEW_CORNER)

read_corner_libraries $corner
read_routed_design $::env(VIEW_SDC)

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same wires and the corners differ in their cells.
set options [expr {[info exists ::env(VIEW_EXTRACT_OPTIONS)] ? $::env(VIEW_EXTRACT_OPTIONS) : ""}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$options
write_spef $view_dir/fault_injector_$corner.spef
read_spef $view_dir/fault_injector_$corner.spef

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name fault_injector_$corner $view_dir/fault_injector_$corner.lib

# PORT TIMING
# The block's own paths at a few ports of each link, which the view check compares with the model's arcs. The
# port delays are set against the clock edge at the port, and the clock-to-output paths are reported without
# derates, because the model's output arcs carry none while its setup and hold arcs carry them.
set report $::env(VIEW_PORT_TIMING)
set inputs {
    gen_clk {rx_valid rx_last rx_data[0] rx_data[255] rx_data[511] rx_keep[0] rx_keep[63] rx_stream[0] rx_stream[7]}
    port_clk {tx_ready}
}
set outputs {
    gen_clk {rx_ready}
    port_clk {tx_valid tx_last tx_data[0] tx_data[255] tx_data[511] tx_keep[0] tx_keep[63]}
}
set file [open $report w]
puts $file "ports_checked inputs [concat {*}[dict values $inputs]] outputs [concat {*}[dict values $outputs]]"
close $file

foreach {clock names} $inputs {
    foreach name $names {
        set port [get_ports $name]
        unset_input_delay -clock $clock $port
        set_input_delay 0 -clock $clock $port
        report_checks -from $port -to [get_clocks $clock] -path_delay max -format json -digits 6 >> $report
        report_checks -from $port -to [get_clocks $clock] -path_delay min -format json -digits 6 >> $report
    }
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach {clock names} $outputs {
    foreach name $names {
        set port [get_ports $name]
        unset_output_delay -clock $clock $port
        set_output_delay 0 -clock $clock $port
        report_checks -from [get_clocks $clock] -to $port -path_delay max -format json -digits 6 >> $report
        report_checks -from [get_clocks $clock] -to $port -path_delay min -format json -digits 6 >> $report
    }
}
