read_db $::env(BUILD)/6_taps.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7

# on-chip variation, and the wider margin on the macros' typical-only views; the SDC may set its own
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
read_sdc $::env(FUNC_SDC)

# scan flops in place of plain ones, made anew and joined to the supplies
source $::env(SCAN_SWAP)
global_connect

# global placement, spread to about the routed utilization, since at 0.68 the open-channel array
# packed tight enough to leave gcell edges over capacity
global_placement -timing_driven -routability_driven -density 0.62

# spare cells, where the settings ask for them
if {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""} {
  source flow/spares.tcl
}

# scan chains by location
source $::env(SCAN_STITCH)

# a buffer at every port, which sign-off asks for
buffer_ports

# the core reset's own branch to the port gates, where the settings ask for it
if {[info exists ::env(PORT_RESET_BRANCH)] && $::env(PORT_RESET_BRANCH) eq "1"} {
  source flow/port_reset_branch.tcl
}

# legal placement and repair at the slow corner
detailed_placement
estimate_parasitics -placement
repair_design_with_scan_enable $::env(FUNC_SDC)
repair_timing -setup
detailed_placement
check_placement
global_connect

write_db $::env(BUILD)/7_place.odb
write_def $::env(BUILD)/7_place.def

# reports
set reports $::env(BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/7_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/7_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_place_electrical.txt

# trial global route for the congestion map, after the database is written
global_route -verbose -allow_congestion -congestion_report_file $reports/7_place_congestion.rpt
