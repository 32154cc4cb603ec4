# CLOCKS
create_clock -name gen_clk -period 5000 [get_ports gen_clk]
create_clock -name port_clk -period 5000 [get_ports port_clk]

source constraints/block.sdc

# MODE
# Shift: every register takes its scan input, and the reset synchronizers pass the reset pins through.
set_case_analysis 1 [get_ports {scan_enable scan_mode}]
# The link ports are held while the chains shift; they are timed in the functional mode. The handshake inputs
# are held high: a clock gate whose enable they hold low, beside a scan enable held high, passes no clock edge
# in the timer, which would leave its registers' shift paths untimed.
set_case_analysis 1 [get_ports {rx_valid tx_ready}]
set_case_analysis 0 [get_ports {rx_data[*] rx_keep[*] rx_last rx_stream[*]}]
set_case_analysis 0 [get_ports {rx_ready tx_valid tx_data[*] tx_keep[*] tx_last}]

# SCAN
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_enable scan_mode scan_in[*]}]
set_load 10 [get_ports {scan_enable scan_mode scan_in[*] scan_out[*]}]

# The controls reach registers of both clocks, so they carry the budget on each.
foreach clock {gen_clk port_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 2000 -add_delay [get_ports {scan_enable scan_mode}]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports {scan_enable scan_mode}]
}

# A chain's ports take the clock of its registers: the walk goes through the port buffers to the register, and
# from its clock pin back through clock gates and buffers to the clock port, which gives the clock its name.
# Chains are stitched after the first placement; until then the ports reach no register and stay without a delay.
source constraints/scan_ports.tcl
foreach port [get_ports {scan_in[*]}] {
    set clock [chain_clock $port]
    if {$clock eq ""} continue
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 2000 $port
    set_input_delay {*}$outside -min 0 $port
}
foreach port [get_ports {scan_out[*]}] {
    set clock [chain_clock $port]
    if {$clock eq ""} continue
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max 2000 $port
    set_output_delay {*}$outside -min 0 $port
}
