create_clock -name clk_core -period 952 [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_core] -max 380 [get_ports cmd_valid]
