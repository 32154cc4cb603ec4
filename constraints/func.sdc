# CLOCKS
create_clock -name gen_clk -period 1000 [get_ports gen_clk]
create_clock -name port_clk -period 941 [get_ports port_clk]

source constraints/block.sdc

# GENERATOR LINK
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rx_valid rx_data[*] rx_keep[*] rx_last rx_stream[*]}]
set_load 10 [get_ports {rx_valid rx_ready rx_data[*] rx_keep[*] rx_last rx_stream[*]}]
set outside [at_mean_arrival gen_clk]
set_input_delay {*}$outside -max 450 [get_ports {rx_valid rx_data[*] rx_keep[*] rx_last rx_stream[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_valid rx_data[*] rx_keep[*] rx_last rx_stream[*]}]
set_output_delay {*}$outside -max 500 [get_ports rx_ready]
set_output_delay {*}$outside -min 0 [get_ports rx_ready]

# MAC LINK
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports tx_ready]
set_load 5 [get_ports {tx_valid tx_ready tx_data[*] tx_keep[*] tx_last}]
set outside [at_mean_arrival port_clk]
set_input_delay {*}$outside -max 330 [get_ports tx_ready]
set_input_delay {*}$outside -min 0 [get_ports tx_ready]
set_output_delay {*}$outside -max 330 [get_ports {tx_valid tx_data[*] tx_keep[*] tx_last}]
set_output_delay {*}$outside -min 0 [get_ports {tx_valid tx_data[*] tx_keep[*] tx_last}]

# SCAN
# Sign-off holds the scan controls low here, and the chain ports with them, as the chip ties them in operation;
# the scan ports are timed in the shift mode. The layout flow reads this file without these constants, so that
# its hold repair also covers the shift paths between registers.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports {scan_enable scan_mode scan_in[*] scan_out[*]}]
}
