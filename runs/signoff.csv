name,figure,value
fault_injector,bench_cycles,20447
fault_injector,bench_egress_latency_cycles,11
fault_injector,bench_line_rate_permille,713
fault_injector,bench_rx_beats_per_kcycle,1000
fault_injector,cell_area_um2,21458.4
fault_injector,core_area_um2,68013.7
fault_injector,die_area_um2,70288.2
fault_injector,excepted_endpoints,5624
fault_injector,exceptions,10
fault_injector,hold_slack_ns,0.00577
fault_injector,max_delays_ns,0.9
fault_injector,period_ns,1
fault_injector,power_mw,212.881
fault_injector,setup_slack_ns,0.035269
fault_injector,synth_cells,105625
fault_injector,timed_endpoints,144600
fault_injector,wire_length_um,1.26154e+06
fault_injector_deep,bench_cycles,20448
fault_injector_deep,bench_egress_latency_cycles,12
fault_injector_deep,bench_jumbo_mix_beats_per_kcycle,1000
fault_injector_deep,bench_line_rate_permille,1000
fault_injector_deep,bench_rx_beats_per_kcycle,1000
fault_injector_deep,cell_area_um2,19356
fault_injector_deep,core_area_um2,70999.9
fault_injector_deep,die_area_um2,73323.3
fault_injector_deep,excepted_endpoints,879
fault_injector_deep,exceptions,10
fault_injector_deep,hold_slack_ns,0.009036
fault_injector_deep,max_delays_ns,0.9
fault_injector_deep,period_ns,1
fault_injector_deep,power_mw,282.04
fault_injector_deep,setup_slack_ns,0.01849
fault_injector_deep,synth_cells,99532
fault_injector_deep,timed_endpoints,129252
fault_injector_deep,wire_length_um,1.19214e+06
fault_injector_deep_eco1,bench_cycles,20448
fault_injector_deep_eco1,bench_egress_latency_cycles,12
fault_injector_deep_eco1,bench_jumbo_mix_beats_per_kcycle,1000
fault_injector_deep_eco1,bench_line_rate_permille,1000
fault_injector_deep_eco1,bench_rx_beats_per_kcycle,1000
fault_injector_deep_eco1,cell_area_um2,19358.4
fault_injector_deep_eco1,core_area_um2,70999.9
fault_injector_deep_eco1,die_area_um2,73323.3
fault_injector_deep_eco1,excepted_endpoints,883
fault_injector_deep_eco1,exceptions,10
fault_injector_deep_eco1,hold_slack_ns,0.007817
fault_injector_deep_eco1,max_delays_ns,0.9
fault_injector_deep_eco1,period_ns,1
fault_injector_deep_eco1,power_mw,281.97
fault_injector_deep_eco1,setup_slack_ns,0.021324
fault_injector_deep_eco1,synth_cells,100201
fault_injector_deep_eco1,timed_endpoints,129519
fault_injector_deep_eco1,wire_length_um,1.19984e+06
fault_injector_eco1,bench_cycles,20447
fault_injector_eco1,bench_egress_latency_cycles,11
fault_injector_eco1,bench_line_rate_permille,713
fault_injector_eco1,bench_rx_beats_per_kcycle,1000
fault_injector_eco1,cell_area_um2,20349.3
fault_injector_eco1,core_area_um2,68013.7
fault_injector_eco1,die_area_um2,70288.2
fault_injector_eco1,excepted_endpoints,5420
fault_injector_eco1,exceptions,10
fault_injector_eco1,hold_slack_ns,0.005769
fault_injector_eco1,max_delays_ns,0.9
fault_injector_eco1,period_ns,1
fault_injector_eco1,power_mw,211.166
fault_injector_eco1,setup_slack_ns,0.026868
fault_injector_eco1,synth_cells,100576
fault_injector_eco1,timed_endpoints,138335
fault_injector_eco1,wire_length_um,1.21699e+06
fault_injector_low_power,bench_cycles,20448
fault_injector_low_power,bench_egress_latency_cycles,12
fault_injector_low_power,bench_jumbo_mix_beats_per_kcycle,1000
fault_injector_low_power,bench_line_rate_permille,1000
fault_injector_low_power,bench_rx_beats_per_kcycle,1000
fault_injector_low_power,cell_area_um2,18755.8
fault_injector_low_power,core_area_um2,70999.9
fault_injector_low_power,die_area_um2,73323.3
fault_injector_low_power,excepted_endpoints,957
fault_injector_low_power,exceptions,10
fault_injector_low_power,hold_slack_ns,0.003163
fault_injector_low_power,max_delays_ns,0.9
fault_injector_low_power,period_ns,1
fault_injector_low_power,power_mw,195.352
fault_injector_low_power,setup_slack_ns,0.060612
fault_injector_low_power,synth_cells,94835
fault_injector_low_power,timed_endpoints,124624
fault_injector_low_power,wire_length_um,1.20919e+06
