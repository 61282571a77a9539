create_clock -name clk -period 12.5 [get_ports clk]
