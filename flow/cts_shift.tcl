read_db $::env(BUILD)/8_cts.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# hold in shift mode, where scan_clk drives both trees; the paths between the clk_core and hclk trees
# and from the reset ports into the synchronizers have no hold check in functional mode
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SHIFT_SDC)
report_worst_slack -min
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# the buffers added here are kept from later repairs, which time functional mode alone and would
# take them out of the crossings again to gain setup slack
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
puts "shift hold: $added cells kept"
check_placement
global_connect

write_db $::env(BUILD)/8_cts.odb
write_def $::env(BUILD)/8_cts.def

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end > $::env(BUILD)/reports/8_cts_shift_hold.txt
