read_db $::env(BUILD)/8_cts.odb
source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
set_routing_layers -signal M2-M7 -clock M4-M7

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set reports $::env(BUILD)/reports
file mkdir $reports

# gcell edges over capacity and router markers, one "violation type" line each in their reports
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

# access vias off the macro pins
# the register file pins are 24 nm squares on M4 with the macro's M4 supply bars 24 nm inside them,
# so a V4 cut on a pin breaks the M4 spacing to the bar; a V4 blockage 0.1 um around each pin column
# makes the router leave the pin on M4 and climb in the halo
set block [ord::get_db_block]
set v4 [[ord::get_db_tech] findLayer V4]
set margin [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 10}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set column ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$column eq ""} {
      set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $column x1 y1 x2 y2
      set column [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
  lassign $column x1 y1 x2 y2
  odb::dbObstruction_create $block $v4 [expr {$x1 - $margin}] $y1 [expr {$x2 + $margin}] $y2
}

# global route with the layers derated for the router's detours, less on M6 and M7, which carry
# long straight wires with few pin vias
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6-M7 $::env(ROUTE_UPPER_ADJUSTMENT)
set congestion_report $reports/9_route_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
read_sdc $::env(FUNC_SDC)
report_worst_slack -max
report_worst_slack -min

# repair on the global routes, then a fresh global route, which left fewer edges over capacity than
# an incremental update
repair_design_with_scan_enable $::env(FUNC_SDC)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
read_sdc $::env(FUNC_SDC)
report_design_area
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/9_route_global_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/9_route_global_paths.txt

# detailed routing starts only with no overflow and timing nearly met
set overflow [count_markers $congestion_report]
if {$overflow > 0} {
  error "route: $overflow gcell edges over capacity after global routing, see $congestion_report"
}
set worst_setup [sta::worst_slack_cmd max]
set floor [expr {-$::env(ROUTE_SLACK_FLOOR) * 1e-12}]
if {$worst_setup < $floor} {
  error [format "route: setup slack %.1f ps on the global routes is below the floor of -%s ps" \
    [expr {$worst_setup * 1e12}] $::env(ROUTE_SLACK_FLOOR)]
}

# antennas, then detailed route
repair_antennas
set drc_report $reports/9_route_drc.rpt
close [open $drc_report w]
detailed_route -output_drc $drc_report -verbose 1
check_placement
global_connect

write_db $::env(BUILD)/9_route.odb
write_def $::env(BUILD)/9_route.def

# routing summary: gcell edges over capacity after the last global route, router markers and nets
# without wires
set markers [count_markers $drc_report]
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
set stream [open $reports/9_route_summary.txt w]
puts $stream "global_route_overflow $overflow"
puts $stream "router_violations $markers"
puts $stream "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 99] {
  puts $stream "unrouted $name"
}
close $stream

# extracted parasitics, after the database is written since extraction drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(BUILD)/9_route.spef
read_spef $::env(BUILD)/9_route.spef
read_sdc $::env(FUNC_SDC)
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/9_route_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/9_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_route_electrical.txt
