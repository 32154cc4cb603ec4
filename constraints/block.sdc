source /opt/signoff/sdc.tcl

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so their own delays get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# CLOCK AND RESET PINS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {gen_clk port_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {gen_rst_n port_rst_n}]
set_load 2 [get_ports {gen_clk port_clk gen_rst_n port_rst_n}]

# CROSSINGS
# The clocks are asynchronous. Every path between them ends in a two-flop synchronizer or carries data that a
# synchronized pointer qualifies, so only its delay is bounded, below the shorter functional period.
set_max_delay 900 -ignore_clock_latency -from [get_clocks gen_clk] -to [get_clocks port_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks gen_clk]
# Hold has no fixed phase between asynchronous clocks; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks gen_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks gen_clk]

# RESETS
# The reset pins are asserted asynchronously, released through their synchronizers, and gate rx_ready and tx_valid
# directly, so their paths are bounded like the crossings.
set_max_delay 900 -ignore_clock_latency -from [get_ports {gen_rst_n port_rst_n}]
