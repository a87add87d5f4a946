set build $::env(STRIP_BUILD)
read_db $build/1_strip.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set reports $build/reports
file mkdir $reports

proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set count 0
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $stream
  return $count
}

# repair on the global routes
# The router keeps every sound wire of the base and routes only the nets without wires, so each
# global route here takes up the changed nets alone.
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6-M7 $::env(ROUTE_UPPER_ADJUSTMENT)
global_route -congestion_iterations 100
estimate_parasitics -global_routing
read_sdc $::env(FUNC_SDC)
report_worst_slack -max
report_worst_slack -min

# Setup is repaired only where the global routes leave less than the margin for detailed routing,
# and without rebuilding logic, so that the netlist differs from the base in sizes and buffers alone.
repair_design_with_scan_enable $::env(FUNC_SDC)
if {[sta::worst_slack_cmd max] < $::env(ROUTE_SETUP_MARGIN) * 1e-12} {
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) \
    -sequence "unbuffer,vt_swap,sizeup,swap,buffer,clone,split"
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# The report is written from the congestion markers kept in the database, where those of an earlier
# route would stand if this one leaves none, so they are removed first.
set congestion_report $reports/2_route_congestion.rpt
file delete $congestion_report
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
set overflow [count_markers $congestion_report]
estimate_parasitics -global_routing
read_sdc $::env(FUNC_SDC)
report_design_area
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/2_route_global_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/2_route_global_paths.txt

# detailed routing starts only with no overflow and timing nearly met
if {$overflow > 0} {
  error "strip route: $overflow gcell edges over capacity after global routing, see $congestion_report"
}
set worst_setup [sta::worst_slack_cmd max]
if {$worst_setup < -$::env(ROUTE_SLACK_FLOOR) * 1e-12} {
  error [format "strip route: setup slack %.1f ps on the global routes is below the floor of -%s ps" \
    [expr {$worst_setup * 1e12}] $::env(ROUTE_SLACK_FLOOR)]
}

# antennas, then detailed route of the nets without wires
repair_antennas
set drc_report $reports/2_route_drc.rpt
close [open $drc_report w]
detailed_route -output_drc $drc_report -verbose 1
check_placement
global_connect

write_db $build/2_route.odb
write_def $build/2_route.def

# routing summary in the form of the base's
set violations [count_markers $drc_report]
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set stream [open $reports/2_route_summary.txt w]
puts $stream "global_route_overflow $overflow"
puts $stream "router_violations $violations"
puts $stream "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 99] {
  puts $stream "unrouted $name"
}
close $stream

extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $build/2_route.spef
read_spef $build/2_route.spef
read_sdc $::env(FUNC_SDC)
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/2_route_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/2_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_route_electrical.txt
