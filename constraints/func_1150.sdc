# clk_core
create_clock -name clk_core -period 869 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# clock-path transition, every pin of every tree
set_max_transition -clock_path 75 [all_clocks]

# propagated once the flow has built the trees
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays take 10% each way
# in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# functional mode
# test_mode low selects clk_core, hclk and the synchronized resets
set_case_analysis 0 [get_ports test_mode]
# scan_en low gives every scan flop its D input
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bus_outside [at_mean_arrival hclk]

# command, AXI4 read master and retire ports
set west_ports {cmd_* m_axi_* ret_*}
set_input_delay {*}$core_outside -max 380 [get_ports -filter "direction == input" $west_ports]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" $west_ports]
set_output_delay {*}$core_outside -max 380 [get_ports -filter "direction == output" $west_ports]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" $west_ports]

# channel subrequest and completion ports
set east_ports {ch*_sub_* ch*_cpl_*}
set_input_delay {*}$core_outside -max 480 [get_ports -filter "direction == input" $east_ports]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" $east_ports]
set_output_delay {*}$core_outside -max 480 [get_ports -filter "direction == output" $east_ports]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" $east_ports]

# AHB-Lite slave
set north_ports {ahb_*}
set_input_delay {*}$bus_outside -max 1100 [get_ports -filter "direction == input" $north_ports]
set_input_delay {*}$bus_outside -min 0 [get_ports -filter "direction == input" $north_ports]
set_output_delay {*}$bus_outside -max 1100 [get_ports -filter "direction == output" $north_ports]
set_output_delay {*}$bus_outside -min 0 [get_ports -filter "direction == output" $north_ports]

# scan ports
# Chains 0 to 14 run in the clk_core domain and chain 15 in the hclk domain.
# The ports carry no data in this mode, and the channel figure keeps the chain
# ends constrained.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports scan_in[$chain]]
  lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_outside -max 480 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 480 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$bus_outside -max 480 [get_ports scan_in[15]]
set_input_delay {*}$bus_outside -min 0 [get_ports scan_in[15]]
set_output_delay {*}$bus_outside -max 480 [get_ports scan_out[15]]
set_output_delay {*}$bus_outside -min 0 [get_ports scan_out[15]]

# resets
# Both resets are asserted asynchronously, together with the resets of their
# port peers, and released through their synchronizers, whose recovery checks
# time the release. The assertion through a synchronizer flop's clear pin is
# left untimed.
set reset_flops [get_cells -filter "ref_name =~ DFFASRHQN*" {u_core_reset.* u_ahb_reset.* u_ahb_bus_reset.*}]
set_disable_timing -from RESETN -to QN $reset_flops

# The reset ports have no clock in this mode, so each path from them is
# bounded to one clk_core period.
set_max_delay 869 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
# reset ports have no clock, so no hold or removal check
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# clk_core and hclk crossings
# The clocks are asynchronous. Every crossing ends on a synchronizer or on
# data held until a synchronized handshake, so it is bounded to one clk_core
# period.
set_max_delay 869 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# the same bound from hclk to clk_core
set_max_delay 869 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# crossings have no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# crossings have no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
