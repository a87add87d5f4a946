read_db $::env(PATHS_DB)
source flow/settings.tcl

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# extracted wires where the layout is routed, else placement estimates and ideal clocks
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  set ::clock_tree_built 1
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::clock_tree_built [expr {[info exists ::env(PATHS_TREE)] && $::env(PATHS_TREE)}]
}
read_sdc $::env(PATHS_SDC)

# path classes
set reset_registers [get_cells {u_core_reset.* u_ahb_reset.*}]
set macros [get_cells -filter "ref_name =~ fake*"]
set data_inputs [get_ports -filter "direction == input" {cmd_* m_axi_* ret_* ch*_sub_* ch*_cpl_* ahb_*}]
set data_outputs [get_ports -filter "direction == output" {cmd_* m_axi_* ret_* ch*_sub_* ch*_cpl_* ahb_*}]
set classes [list \
  reset_to_ports [list -from $reset_registers -to $data_outputs] \
  grant_loop [list -to [get_cells g_lane*]] \
  sram_reads [list -from $macros] \
  sram_writes [list -to $macros] \
  input_ports [list -from $data_inputs] \
  output_ports [list -to $data_outputs] \
  core_to_hclk [list -from [get_clocks clk_core] -to [get_clocks hclk]] \
  hclk_to_core [list -from [get_clocks hclk] -to [get_clocks clk_core]] \
  reset_ports [list -from [get_ports {core_rst_n hresetn}]] \
  all [list -sort_by_slack]]

set reports $::env(PATHS_REPORTS)
file mkdir $reports
set stream [open $reports/classes.txt w]
puts $stream [format "%-15s %9s  %s" class slack_ps "startpoint -> endpoint"]
foreach {name arguments} $classes {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
  if {[llength $paths] == 0} {
    error "path classes: no path in class $name"
  }
  set path [lindex $paths 0]
  puts $stream [format "%-15s %9.1f  %s -> %s" $name [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  report_checks -path_delay max {*}$arguments -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $reports/$name.txt
}
close $stream
puts [read [open $reports/classes.txt]]
