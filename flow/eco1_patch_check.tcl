# the patch alone on a routed 1.0 database, before any layout work: its cells, the slack of the paths
# through the changed nets on the 1.0 parasitics, and the patched netlist for the equivalence check
read_db $::env(ECO1_FROM).odb
source flow/settings.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
read_spef $::env(ECO1_FROM).spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set out $::env(ECO1_CHECK)
file mkdir $out
set points [open $::env(ECO1_PATCH_POINT)]
foreach line [split [read $points] "\n"] {
  if {[string match "u_fetch.next_first\t*" $line]} {
    set next_first_net [lindex [lindex [split $line "\t"] 2] 1]
  }
}
close $points

# slack through next_first before the patch
set slack_report [open $out/slack.txt w]
set before_setup [sta::worst_slack_cmd max]
set paths [find_timing_paths -path_delay max -through [get_nets $next_first_net]]
puts $slack_report [format "before: worst setup %.1f ps, through next_first %.1f ps" [expr {$before_setup * 1e12}] \
  [expr {[get_property [lindex $paths 0] slack]}]]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus LOCKED
  }
}
source $::env(ECO1_PATCH)
detailed_placement

# the patch cells, and the slack through every net that the patch changed, on the 1.0 parasitics;
# the new wires have none, so the figures leave them out; path slack is read in the library unit, ps
set area 0.0
foreach name $::eco1_new_insts {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  puts $slack_report "cell $name [$master getName]"
}
puts $slack_report [format "patch: %d cells, %.3f um2" [llength $::eco1_new_insts] $area]
foreach name $::eco1_changed_nets {
  set setup [find_timing_paths -path_delay max -through [get_nets $name]]
  set hold [find_timing_paths -path_delay min -through [get_nets $name]]
  set setup_slack [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : "nan"}]
  set hold_slack [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : "nan"}]
  puts $slack_report [format "net %-32s setup %7.1f ps  hold %7.1f ps" $name $setup_slack $hold_slack]
}
puts $slack_report [format "after: worst setup %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
close $slack_report
report_checks -path_delay max -through [get_nets $next_first_net] -format full -digits 1 > $out/next_first_path.txt
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/patched.v
