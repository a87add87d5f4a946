create_clock -name clk_core -period 952 [get_ports clk_core]
