create_clock -name clk_core -period 952 [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {cmd_valid}]
