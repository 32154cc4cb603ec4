kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000

[timing]
max_delay_ns = 0.9              # Gray pointers, reset requests, qualified descriptor data

# CLOCKS
[[timing.clock]]
name = "gen_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "port_clk"
modes = ["func"]
period_ns = 0.941               # 1.0625 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                 # 200 MHz scan shift
uncertainty_ns = [0.008, 0.030]

# GENERATOR LINK
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# MAC LINK
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# SCAN
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# CLOCK AND RESET PINS
[[timing.port]]
name = "*_clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 2.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_rx_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_egress_latency_cycles"
max = 14

# LINE RATE BEHIND A JUMBO
# At least ten rounds of one 9,216-byte frame and twenty 60-byte frames, MAC paced at line rate.
# Line rate less the run's edges (one 64-byte MAC credit over ten rounds is under one permille).
[[goal]]
figure = "bench_line_rate_permille"
min = 998

# JUMBO MIX
# At least five rounds of one 9,216-byte frame and 150 frames of 60 bytes, MAC always ready.
[[goal]]
figure = "bench_jumbo_mix_beats_per_kcycle"
min = 1000

# OUTLINE
# Fixed at the derivative's RTL freeze: 283.77 x 258.39 um less the 139.752 x 126.9 um notch, 48% utilization at the start.
# The command measures the bounding rectangle.
[[goal]]
figure = "die_area_um2"
max = 73330

# POWER
# Sign-off's workload power, clock pins counted. Release 2.1 draws 280.9 mW, of which about 141 mW is macro clock
# pins that toggle whether or not the macro is accessed. Gating them by access saves about 85 mW (about 196 mW).
[[goal]]
figure = "power_mw"
max = 215
