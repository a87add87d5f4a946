create_clock -name clk_core -period 952 [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
