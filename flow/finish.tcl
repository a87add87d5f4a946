read_db $::env(BUILD)/10_eco.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# filler of each threshold flavour in every gap of every row, since a gap takes the implant of its
# neighbours; decap cells are left out, as their M1 would meet the routed wires
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef

# cell area and threshold mix of the routed design, fill and taps apart
set reports $::env(BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set area [dict create SLVT 0.0 LVT 0.0 RVT 0.0 macro 0.0 tap 0.0]
set count [dict create SLVT 0 LVT 0 RVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set area macro [expr {[dict get $area macro] + $size}]
  } elseif {[string match FILLER* $name]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    dict set area tap [expr {[dict get $area tap] + $size}]
  } else {
    set flavour [dict get {SL SLVT L LVT R RVT} [lindex [split $name _] end]]
    dict set area $flavour [expr {[dict get $area $flavour] + $size}]
    dict incr count $flavour
  }
}
set cells [expr {[dict get $count SLVT] + [dict get $count LVT] + [dict get $count RVT]}]
set cell_area [expr {[dict get $area SLVT] + [dict get $area LVT] + [dict get $area RVT] + [dict get $area tap]}]
set stream [open $reports/final_area.txt w]
puts $stream [format "cells %d" $cells]
puts $stream [format "cell_area_um2 %.1f" $cell_area]
puts $stream [format "tap_area_um2 %.1f" [dict get $area tap]]
puts $stream [format "macro_area_um2 %.1f" [dict get $area macro]]
foreach flavour {SLVT LVT RVT} {
  puts $stream [format "%s_cells %d %.1f%%" $flavour [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / $cells}]]
}

# scan_en reaches every scan flop and clock gate through a tree of buffers
set buffers 0
set largest 0
set sinks 0
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } else {
      incr sinks
    }
  }
  set largest [expr {max($largest, $fanout)}]
}
puts $stream [format "scan_en_tree %d buffers, %d loads, largest fanout %d" $buffers $sinks $largest]
close $stream
set stream [open $reports/final_area.txt]
puts -nonewline [read $stream]
close $stream
