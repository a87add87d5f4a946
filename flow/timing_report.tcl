read_db $::env(TIMING_DB)
source flow/settings.tcl
set corner $::env(CORNERS)
set mode $::env(TIMING_MODE)

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
# parasitics ahead of the SDC, as sign-off reads them, since the SDC takes its port reference pins
# from the clock arrivals when it is read
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}

# failing ends and the worst paths of this mode and corner
set prefix $::env(TIMING_REPORTS)/timing_${mode}_$corner
report_checks -path_delay max -group_path_count 1000 -slack_max 0 -format end > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 1000 -slack_max 0 -format end > ${prefix}_hold.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > ${prefix}_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > ${prefix}_hold_paths.txt
set stream [open ${prefix}_summary.txt w]
puts $stream [format "setup_slack_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $stream [format "hold_slack_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# limits with scan_en free, whose constant nets sign-off holds to them too
unset_case_analysis [get_ports scan_en]
puts $stream "slew_violations [sta::max_slew_violation_count]"
puts $stream "capacitance_violations [sta::max_capacitance_violation_count]"
puts $stream "fanout_violations [sta::max_fanout_violation_count]"
close $stream
set stream [open ${prefix}_summary.txt]
puts -nonewline "$mode $corner: [string map {"\n" ", "} [read $stream]]"
close $stream
