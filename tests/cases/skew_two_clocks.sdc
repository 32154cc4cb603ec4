create_clock -name gen_clk -period 1000 [get_ports gen_clk]
create_clock -name port_clk -period 941 [get_ports port_clk]
