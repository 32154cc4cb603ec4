create_clock -name gen_clk -period 1000 [get_ports gen_clk]
