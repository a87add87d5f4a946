set from $::env(ECO1_FROM)
set build $::env(ECO1_BUILD)
set reports $build/reports
file mkdir $reports
file delete {*}[glob -nocomplain $reports/eco1_*]
read_db $from.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM)/rcx_patterns.rules

# timing scenes
# Both modes are timed in one session, each at both corners. The shift scenes are defined ahead of the
# first SPEF, since a SPEF read reaches only the scenes that exist by then.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBERTY)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBERTY)
set_mode func
set ::clock_tree_built 1
read_spef $from.spef
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

# the sign-off derates, as the flow's own ECO stage sets them
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

proc scene_slacks {} {
  set slacks {}
  foreach {label name} {"func slow" slow "func fast" fast "shift slow" shift_slow "shift fast" shift_fast} {
    set scene [sta::find_scene $name]
    lappend slacks [list $label [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return $slacks
}

proc print_slacks {stage slacks} {
  foreach entry $slacks {
    puts [format "eco1 %s, %s: setup %.1f ps, hold %.1f ps" $stage {*}$entry]
  }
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

set timing_before [scene_slacks]
print_slacks "1.0" $timing_before
set wires_before [wire_signatures $block]

# every cell of 1.0 locked, its own status kept for the end
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# the router follows every edit from here on
global_route -start_incremental

# functional patch
set ::eco1_changed_nets {}
set ::eco1_new_insts {}
set ::eco1_spare_insts {}
if {![info exists ::env(ECO1_PATCH)] || $::env(ECO1_PATCH) eq ""} {
  error "eco1: no functional patch given (ECO1_PATCH)"
}
source $::env(ECO1_PATCH)
set patch_note "patch $::env(ECO1_PATCH)"

# the patch may hand over names or database objects
proc object_names {objects} {
  lmap object $objects {
    expr {[string match {_*_p_odb__db*} $object] ? [$object getName] : $object}
  }
}
set ::eco1_changed_nets [object_names $::eco1_changed_nets]
set ::eco1_new_insts [object_names $::eco1_new_insts]
foreach name $::eco1_changed_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "eco1: the patch lists net $name, which is no net"
  }
}

# patch cells that come unplaced start at the centre of the cells they connect to
set patch_area 0.0
foreach name $::eco1_new_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: the patch lists cell $name, which is no instance"
  }
  set master [$inst getMaster]
  set patch_area [expr {$patch_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      error "eco1: patch cell $name connects to no placed cell"
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
}
puts [format "eco1: %s, %d cells of %.2f um2, %d nets touched" $patch_note [llength $::eco1_new_insts] \
  $patch_area [llength [lsort -unique $::eco1_changed_nets]]]

# spare cells
source flow/eco1_spares.tcl

# The strip revision has 65 um2 to spare below 67% utilization, and repair cells may follow.
set area_budget 60.0
set added_area [expr {$patch_area + $::eco1_spare_area}]
puts [format "eco1: patch and spares %.2f um2, budget %.1f um2" $added_area $area_budget]
if {$added_area > $area_budget} {
  error [format "eco1: patch and spares take %.2f um2, over the budget of %.1f um2" $added_area $area_budget]
}

# placement of the new cells around the locked ones
detailed_placement
check_placement
global_connect

set changed_nets [lsort -unique $::eco1_changed_nets]

# routing of the changed nets
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6-M7 $::env(ROUTE_UPPER_ADJUSTMENT)
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set congestion_report $reports/eco1_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
set drc_report $reports/eco1_drc.rpt
close [open $drc_report w]
detailed_route -output_drc $drc_report -verbose 1

extract_parasitics -ext_model_file $rules
write_spef $build/eco1_routed.spef
read_spef $build/eco1_routed.spef
set timing_routed [scene_slacks]
print_slacks "routed" $timing_routed

# repair
# Only the changed nets may take buffers, and only the new cells may change size. Everything else is
# dont_touch for the repair and gets its own setting back afterwards.
set hold_margin $::env(HOLD_MARGIN)
set repair_setup 0
set repair_hold 0
foreach entry $timing_routed {
  lassign $entry scene setup hold
  if {$setup < 0} {
    set repair_setup 1
  }
  if {$hold < $hold_margin} {
    set repair_hold 1
  }
}
set repaired_nets {}
set timing_repaired {}
if {$repair_setup || $repair_hold} {
  set free_nets [dict create]
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      dict set free_nets $name [llength [$net getITerms]]
    }
  }
  set free_insts [dict create]
  foreach name [concat $::eco1_new_insts $::eco1_spare_insts] {
    if {![[$block findInst $name] isDoNotTouch]} {
      dict set free_insts $name [[[$block findInst $name] getMaster] getName]
    }
  }
  set names_before [dict create]
  set kept_dont_touch [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
    if {[$inst isDoNotTouch]} {
      dict set kept_dont_touch [$inst getName] 1
    } elseif {![dict exists $free_insts [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set kept_net_dont_touch [dict create]
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      dict set kept_net_dont_touch [$net getName] 1
    } elseif {![dict exists $free_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "eco1: repair on [dict size $free_nets] nets and [dict size $free_insts] cells"

  global_route -start_incremental
  if {$repair_setup} {
    repair_timing -setup
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin
  }

  foreach inst [$block getInsts] {
    $inst setDoNotTouch [dict exists $kept_dont_touch [$inst getName]]
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [dict exists $kept_net_dont_touch [$net getName]]
  }

  # nets of the cells that the repair added or sized
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set added [expr {![dict exists $names_before $name]}]
    set sized [expr {[dict exists $free_insts $name] && [dict get $free_insts $name] ne [[$inst getMaster] getName]}]
    if {!$added && !$sized} {
      continue
    }
    if {$added} {
      lappend ::eco1_new_insts $name
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend repaired_nets [$net getName]
      }
    }
  }
  dict for {name pins} $free_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] != $pins} {
      lappend repaired_nets $name
    }
  }
  set repaired_nets [lsort -unique $repaired_nets]
  puts "eco1: repair changed [llength $repaired_nets] nets"
  detailed_placement
  check_placement
  global_connect
  foreach name $repaired_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set congestion_report $reports/eco1_repair_congestion.rpt
  file delete $congestion_report
  global_route -end_incremental -congestion_report_file $congestion_report
  set drc_report $reports/eco1_repair_drc.rpt
  close [open $drc_report w]
  detailed_route -output_drc $drc_report -verbose 1

  extract_parasitics -ext_model_file $rules
  write_spef $build/eco1_repaired.spef
  read_spef $build/eco1_repaired.spef
  set timing_repaired [scene_slacks]
  print_slacks "repaired" $timing_repaired
}
set changed_nets [lsort -unique [concat $changed_nets $repaired_nets]]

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
set markers [count_markers [glob -nocomplain $reports/eco1_*drc.rpt]]
set overflow [count_markers [glob -nocomplain $reports/eco1_*congestion.rpt]]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# every 1.0 cell back to its own status
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# fill as in the 1.0 finish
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

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef

# nets the router changed, against the changed nets
set wires_after [wire_signatures $block]
set rerouted {}
dict for {name signature} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
    lappend rerouted $name
  }
}
set changed_lookup [dict create]
foreach name $changed_nets {
  dict set changed_lookup $name 1
}
set rerouted_lookup [dict create]
set neighbours {}
foreach name $rerouted {
  dict set rerouted_lookup $name 1
  if {![dict exists $changed_lookup $name]} {
    lappend neighbours $name
  }
}
set not_rerouted {}
foreach name $changed_nets {
  if {![dict exists $rerouted_lookup $name]} {
    lappend not_rerouted $name
  }
}

# fill of the 1.0 final layout that the new cells displaced
# Fill cells span one or two sites, so a gap that a new cell splits is filled anew and the names beside
# the new cell can change as well.
set released_fill [dict create]
set stream [open $::env(ECO1_FINAL_DEF)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*-\s+(FILLER_\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master x y]} {
    dict set released_fill $name [list $master $x $y]
  }
}
close $stream
if {![dict size $released_fill]} {
  error "eco1: no fill found in $::env(ECO1_FINAL_DEF)"
}
set fill [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    dict set fill [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set removed_fill {}
set changed_fill {}
dict for {name entry} $released_fill {
  if {![dict exists $fill $name]} {
    lappend removed_fill $name
  } elseif {[dict get $fill $name] ne $entry} {
    lappend changed_fill $name
  }
}
set added_fill {}
foreach name [dict keys $fill] {
  if {![dict exists $released_fill $name]} {
    lappend added_fill $name
  }
}

set stream [open $reports/eco1_nets.txt w]
puts $stream "patch [expr {[info exists ::env(ECO1_PATCH)] && $::env(ECO1_PATCH) ne "" ? $::env(ECO1_PATCH) : "none"}]"
puts $stream "changed_nets [llength $changed_nets]"
puts $stream "rerouted_nets [llength $rerouted]"
puts $stream "rerouted_other_nets [llength $neighbours]"
puts $stream "changed_nets_not_rerouted [llength $not_rerouted]"
puts $stream "removed_fill [llength $removed_fill]"
puts $stream "changed_fill [llength $changed_fill]"
puts $stream "added_fill [llength $added_fill]"
foreach name $changed_nets {
  puts $stream "changed $name"
}
foreach name $neighbours {
  puts $stream "rerouted_other $name"
}
foreach name $not_rerouted {
  puts $stream "not_rerouted $name"
}
foreach name [lsort $removed_fill] {
  puts $stream "removed_fill $name"
}
foreach name [lsort $changed_fill] {
  puts $stream "changed_fill $name"
}
close $stream
puts [format "eco1: %d changed nets, %d nets rerouted (%d of them not changed), %d changed nets kept their wires" \
  [llength $changed_nets] [llength $rerouted] [llength $neighbours] [llength $not_rerouted]]
puts [format "eco1: %d fill cells of 1.0 removed, %d changed, %d added" \
  [llength $removed_fill] [llength $changed_fill] [llength $added_fill]]

# routing summary in the form of the flow's
set stream [open $reports/eco1_route_summary.txt w]
puts $stream "global_route_overflow $overflow"
puts $stream "router_violations $markers"
puts $stream "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 99] {
  puts $stream "unrouted $name"
}
close $stream

# timing at each step
set stream [open $reports/eco1_timing.txt w]
foreach stage {1.0 routed repaired} slacks [list $timing_before $timing_routed $timing_repaired] {
  foreach entry $slacks {
    puts $stream [format "%s %s setup_slack_ps %.1f hold_slack_ps %.1f" $stage {*}$entry]
  }
}
close $stream

# cell area of the routed design, fill apart, with the spares and the patch
set area [dict create cells 0.0 taps 0.0 macros 0.0]
set count [dict create SL 0 L 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
  } elseif {[string match FILLER* $name]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } else {
    dict set area cells [expr {[dict get $area cells] + $size}]
    dict incr count [lindex [split $name _] end]
  }
}
set cells [expr {[dict get $count SL] + [dict get $count L] + [dict get $count R]}]
set stream [open $reports/final_area.txt w]
puts $stream [format "cells %d" $cells]
puts $stream [format "cell_area_um2 %.1f" [expr {[dict get $area cells] + [dict get $area taps]}]]
puts $stream [format "tap_area_um2 %.1f" [dict get $area taps]]
puts $stream [format "macro_area_um2 %.1f" [dict get $area macros]]
puts $stream [format "spare_area_um2 %.2f" $::eco1_spare_area]
puts $stream [format "patch_area_um2 %.2f" $patch_area]
foreach {flavour tag} {SLVT SL LVT L RVT R} {
  puts $stream [format "%s_cells %d %.1f%%" $flavour [dict get $count $tag] [expr {100.0 * [dict get $count $tag] / $cells}]]
}
close $stream
set stream [open $reports/final_area.txt]
puts -nonewline [read $stream]
close $stream

# misses left after the repair stop the run
set final $timing_routed
if {[llength $timing_repaired]} {
  set final $timing_repaired
}
foreach entry $final {
  lassign $entry scene setup hold
  if {$setup < 0 || $hold < 0} {
    error [format "eco1: %s misses timing, setup %.1f ps, hold %.1f ps" $scene $setup $hold]
  }
}
if {$overflow || $markers || [llength $unrouted]} {
  error "eco1: $overflow gcell edges over capacity, $markers router markers and [llength $unrouted] unrouted nets"
}
puts "eco1: $patch_note"
