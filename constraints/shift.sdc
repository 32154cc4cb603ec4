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
proc escaped {name} { string map {[ \[ ] \]} $name }
proc driver_of {net} { get_pins -quiet -of_objects $net -filter "direction == output" }
proc clock_of {clock_pin} {
    for {set net [get_nets -quiet -of_objects $clock_pin]} {[llength $net]} {} {
        set port [get_ports -quiet [escaped [get_name $net]]]
        if {[llength $port]} { return [get_name $port] }
        set driver [driver_of $net]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} { set inputs [get_pins -quiet -of_objects $cell -filter "is_clock"] }
        if {[llength $inputs] != 1} break
        set net [get_nets -quiet -of_objects $inputs]
    }
    return ""
}
proc chain_clock {port} {
    set inward [expr {[get_property $port direction] eq "input"}]
    set net [get_nets -quiet [escaped [get_name $port]]]
    while {[llength $net]} {
        set pins [expr {$inward ? [get_pins -quiet -of_objects $net -filter "direction == input"] : [driver_of $net]}]
        set next {}
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
            if {[llength $clock_pins] == 1 && [string match */CLK [get_full_name $clock_pins]]} {
                return [clock_of $clock_pins]
            }
            set across [get_pins -of_objects $cell -filter [expr {$inward ? "direction == output" : "direction == input"}]]
            if {[llength $across] == 1} { set next [get_nets -quiet -of_objects $across] }
        }
        set net $next
    }
    return ""
}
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
