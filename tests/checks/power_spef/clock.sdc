create_clock -name clk -period 0.901 [get_ports clk]
