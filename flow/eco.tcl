set from $::env(BUILD)/$::env(ECO_FROM)
set to $::env(BUILD)/$::env(ECO_TO)
read_db $from.odb
source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
set_routing_layers -signal M2-M7 -clock M4-M7

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
set ::clock_tree_built 1
set sdc $::env([string toupper $::env(ECO_MODE)]_SDC)
read_spef $from.spef
read_sdc $sdc

set reports $::env(BUILD)/reports
file mkdir $reports

# misses left on the extracted routes, slew and load with scan_en free
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
unset_case_analysis [get_ports scan_en]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
read_sdc $sdc
puts [format "eco $::env(ECO_MODE): setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews $loads]

if {$setup >= 0 && $hold >= 0 && $slews == 0 && $loads == 0} {
  puts "eco $::env(ECO_MODE): nothing to repair"
  if {$from ne $to} {
    write_db $to.odb
    write_def $to.def
    file copy -force $from.spef $to.spef
  }
} else {
  # repair in place, then route again what changed
  global_route -start_incremental
  repair_design_with_scan_enable $sdc
  repair_timing -setup
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  set drc_report $reports/10_eco_$::env(ECO_MODE)_drc.rpt
  close [open $drc_report w]
  detailed_route -output_drc $drc_report -verbose 1
  check_placement
  global_connect
  write_db $to.odb
  write_def $to.def
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $to.spef
  read_spef $to.spef
  read_sdc $sdc
}

report_design_area
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_eco_$::env(ECO_MODE)_electrical.txt
