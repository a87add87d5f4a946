set from $::env(ECO2_FROM)
set build $::env(ECO2_BUILD)
set reports $build/reports
file mkdir $reports
file delete {*}[glob -nocomplain $reports/eco2_*]
read_db $from.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM)/rcx_patterns.rules

# timing scenes, as in the 1.1 ECO
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBERTY)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBERTY)
set_mode func
set ::clock_tree_built 1
read_spef $from.spef
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

# sign-off derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

set scenes {"func slow" slow "func fast" fast "shift slow" shift_slow "shift fast" shift_fast}
proc scene_slacks {scenes} {
  set slacks {}
  foreach {label name} $scenes {
    set scene [sta::find_scene $name]
    lappend slacks [list $label [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return $slacks
}

# routed wires of every net, to count the nets that the router changes
proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    dict set signatures [$net getName] [list [$wire length] [$wire getLength] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $signatures
}

# every cell with its master, place, orientation and status
proc cell_signatures {block} {
  set signatures [dict create]
  foreach inst [$block getInsts] {
    dict set signatures [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $signatures
}

set timing_before [scene_slacks $scenes]
set wires_before [wire_signatures $block]
set cells_before [cell_signatures $block]

# functional patch on spare cells, followed by the router
global_route -start_incremental
source $::env(ECO2_PATCH)
set changed_nets $::eco2_changed_nets
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6-M7 $::env(ROUTE_UPPER_ADJUSTMENT)
set congestion_report $reports/eco2_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
set drc_report $reports/eco2_drc.rpt
close [open $drc_report w]
detailed_route -output_drc $drc_report -verbose 1

# no cell may differ from release 1.1
set cells_after [cell_signatures $block]
set cell_changes {}
dict for {name signature} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend cell_changes "removed $name"
  } elseif {[dict get $cells_after $name] ne $signature} {
    lappend cell_changes "changed $name: $signature to [dict get $cells_after $name]"
  }
}
dict for {name signature} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend cell_changes "added $name"
  }
}
if {[llength $cell_changes]} {
  error "eco2: [llength $cell_changes] cells differ from release 1.1, first: [lindex $cell_changes 0]"
}

extract_parasitics -ext_model_file $rules
write_spef $build/eco2_routed.spef
read_spef $build/eco2_routed.spef
set timing_after [scene_slacks $scenes]

# router markers, gcell edges over capacity, and nets left without wire
proc count_markers {paths} {
  set count 0
  foreach path $paths {
    if {![file exists $path]} {
      continue
    }
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $stream
  }
  return $count
}
set markers [count_markers [list $drc_report]]
set overflow [count_markers [list $congestion_report]]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_spef $build/final.spef

# nets the router changed, against the changed nets
set wires_after [wire_signatures $block]
set rerouted {}
dict for {name signature} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    lappend rerouted $name
  }
}
set neighbours {}
foreach name $rerouted {
  if {$name ni $changed_nets} {
    lappend neighbours $name
  }
}
set not_rerouted {}
foreach name $changed_nets {
  if {$name ni $rerouted} {
    lappend not_rerouted $name
  }
}
set clock_nets {}
foreach name $rerouted {
  set clock_pins 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr clock_pins
    }
  }
  if {[[$block findNet $name] getSigType] eq "CLOCK" || $clock_pins} {
    lappend clock_nets $name
  }
}

set stream [open $reports/eco2_nets.txt w]
puts $stream "patch $::env(ECO2_PATCH)"
puts $stream "changed_nets [llength $changed_nets]"
puts $stream "rerouted_nets [llength $rerouted]"
puts $stream "rerouted_other_nets [llength $neighbours]"
puts $stream "changed_nets_not_rerouted [llength $not_rerouted]"
puts $stream "rerouted_clock_nets [llength $clock_nets]"
foreach entry $::eco2_used_spares {
  puts $stream "spare [join $entry]"
}
foreach entry $::eco2_moved_pins {
  puts $stream "moved_pin [join $entry]"
}
foreach name $changed_nets {
  puts $stream "changed $name"
}
foreach name $neighbours {
  puts $stream "rerouted_other $name"
}
foreach name $not_rerouted {
  puts $stream "not_rerouted $name"
}
foreach name $clock_nets {
  puts $stream "rerouted_clock $name"
}
close $stream
puts [format "eco2: %d changed nets, %d nets rerouted (%d of them not changed, %d clock nets), %d changed nets kept their wires" \
  [llength $changed_nets] [llength $rerouted] [llength $neighbours] [llength $clock_nets] [llength $not_rerouted]]

# each changed net: its routed length and the worst setup and hold through it at every scene
set stream [open $reports/eco2_paths.txt w]
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set fields [list $name [format "%.1f" $length]]
  foreach {label scene} $scenes {
    set setup [find_timing_paths -path_delay max -scenes $scene -through [get_nets $name]]
    set hold [find_timing_paths -path_delay min -scenes $scene -through [get_nets $name]]
    lappend fields [expr {[llength $setup] ? [format "%.1f" [get_property [lindex $setup 0] slack]] : "-"}]
    lappend fields [expr {[llength $hold] ? [format "%.1f" [get_property [lindex $hold 0] slack]] : "-"}]
  }
  puts $stream [join $fields "\t"]
}
close $stream

# routing summary in the form of the flow's
set stream [open $reports/eco2_route_summary.txt w]
puts $stream "global_route_overflow $overflow"
puts $stream "router_violations $markers"
puts $stream "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 99] {
  puts $stream "unrouted $name"
}
close $stream

set stream [open $reports/eco2_timing.txt w]
foreach stage {1.1 routed} slacks [list $timing_before $timing_after] {
  foreach entry $slacks {
    puts $stream [format "%s %s setup_slack_ps %.1f hold_slack_ps %.1f" $stage {*}$entry]
  }
}
close $stream
set stream [open $reports/eco2_timing.txt]
puts -nonewline [read $stream]
close $stream

# a miss stops the run; the repair is another choice of spares
foreach entry $timing_after {
  lassign $entry scene setup hold
  if {$setup < 0 || $hold < 0} {
    error [format "eco2: %s misses timing, setup %.1f ps, hold %.1f ps" $scene $setup $hold]
  }
}
if {$overflow || $markers || [llength $unrouted]} {
  error "eco2: $overflow gcell edges over capacity, $markers router markers and [llength $unrouted] unrouted nets"
}
puts "eco2: done"
