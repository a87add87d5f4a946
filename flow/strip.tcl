set base $::env(STRIP_BASE)/10_eco
read_db $base.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
set ::clock_tree_built 1
read_spef $base.spef
read_sdc $::env(FUNC_SDC)
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set build $::env(STRIP_BUILD)
set reports $build/reports
file mkdir $reports

# strip height in whole rows
set strip_settings [dict create]
set stream [open $::env(STRIP_HEIGHT)]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 2} {
    dict set strip_settings {*}$line
  }
}
close $stream
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip [expr {[dict get $strip_settings strip_rows] * $row_height}]

set die [$block getDieArea]
set core [$block getCoreArea]
set old_top [$core yMax]
set top [expr {$old_top - $strip}]
set die_top [expr {[$die yMax] - $strip}]
puts [format "strip: %d rows, %.3f um; core top %.3f to %.3f um, die top %.3f to %.3f um" \
  [dict get $strip_settings strip_rows] [ord::dbu_to_microns $strip] [ord::dbu_to_microns $old_top] \
  [ord::dbu_to_microns $top] [ord::dbu_to_microns [$die yMax]] [ord::dbu_to_microns $die_top]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $top} {
    error "strip: macro [$inst getName] reaches into the strip"
  }
}

# outline, rows and tracks
# the tracks count from the die origin, so those below the new edge keep their places
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $die_top]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
set removed_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $top} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(PLATFORM)/openRoad/make_tracks.tcl
set gcell_grid [$block getGCellGrid]
if {$gcell_grid ne "NULL"} {
  $gcell_grid resetGrid
}
puts "strip: $removed_rows rows removed"

# taps of the strip rows; the rows below keep theirs
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [[$inst getBBox] yMax] > $top} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
puts "strip: $taps taps removed"

# north pins follow the edge on their own layers and tracks
set north 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[[$bpin getBBox] yMax] < [$die yMax]} {
      continue
    }
    set status [$bpin getPlacementStatus]
    set shapes [lmap box [$bpin getBoxes] {
      list [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [expr {[$box yMax] - $strip}]
    }]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $moved {*}$shape
    }
    $moved setPlacementStatus $status
    incr north
  }
}
puts "strip: $north north pins moved south"

# power grid
# The grid is cut at the new edge and stays as it was below it. Vias and horizontal shapes above the
# edge go, and the rails on the edge stay. Straps that cross the edge end as far past it as they
# ended past the old one (M5 on the top rails, M9 at the core edge), or, where that would leave them
# short of the edge, on their highest via, as the grid builder ends them (M7 on the last M6 or M8).
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set removed 0
set cut 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    set vias {}
    set straps {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[lindex [$box getViaXY] 1] > $top} {
          odb::dbSBox_destroy $box
          incr removed
        } else {
          lappend vias [list [via_layers $box] [$box xMin] [$box xMax] [$box yMax]]
        }
      } elseif {[$box yMin] >= $top} {
        odb::dbSBox_destroy $box
        incr removed
      } elseif {[$box yMax] > $top && [$box getDY] > [$box getDX]} {
        lappend straps $box
      } elseif {[$box yMax] > $top && [$box yCenter] > $top} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
    foreach box $straps {
      set layer [$box getTechLayer]
      set end [expr {[$box yMax] - $strip}]
      if {$end < $top} {
        set end [$box yMin]
        foreach via $vias {
          lassign $via layers low high via_top
          if {[$layer getName] in $layers && $low >= [$box xMin] && $high <= [$box xMax] && $via_top <= $top} {
            set end [expr {max($end, $via_top)}]
          }
        }
      }
      set shape [list $layer [$box xMin] [$box yMin] [$box xMax] $end [$box getWireShapeType]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire {*}$shape
      incr cut
    }
  }

  # supply pins on the M9 straps
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set status [$bpin getPlacementStatus]
      set shapes [lmap box [$bpin getBoxes] {
        set end [expr {[$box yMax] > $top ? [$box yMax] - $strip : [$box yMax]}]
        list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $end
      }]
      odb::dbBPin_destroy $bpin
      set trimmed [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $trimmed {*}$shape
      }
      $trimmed setPlacementStatus $status
    }
  }
}
puts "strip: $removed grid shapes above the edge removed, $cut straps cut"

# wires over the strip
# every net with wire above the new core edge is routed again, north pin nets among them
set rerouted [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [[$wire getBBox] yMax] > $top} {
    dict set rerouted [$net getName] $net
    odb::dbWire_destroy $wire
  }
}
puts "strip: [dict size $rerouted] nets with wire over the strip"

# cells of the strip
# Cells above the band floor are pressed south into the band that is left, in proportion to their
# height over the floor, so they keep their order and the band fills evenly. Over the top macro row
# the floor is the top of the macro halos. The legalizer then takes the cells to rows.
set halo [ord::microns_to_dbu 2.0]
set macro_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_tops [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set band_floor [expr {$old_top - [ord::microns_to_dbu $::env(STRIP_BAND)]}]
set before [dict create]
set pressed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list $x $y]
  set centre [expr {$x + [[$inst getMaster] getWidth] / 2}]
  set floor $band_floor
  foreach macro $macro_tops {
    lassign $macro low high macro_top
    if {$centre >= $low && $centre <= $high} {
      set floor [expr {max($floor, $macro_top)}]
    }
  }
  if {$y > $floor} {
    set scale [expr {double($top - $floor) / ($old_top - $floor)}]
    $inst setLocation $x [expr {$floor + round(($y - $floor) * $scale)}]
    incr pressed
  }
}
puts [format "strip: %d cells pressed into a band of %.2f um" $pressed [ord::dbu_to_microns [expr {$top - $band_floor}]]]
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# nets of every cell that has moved
set moved 0
set largest 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    continue
  }
  lassign [dict get $before [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  if {$x == $new_x && $y == $new_y} {
    continue
  }
  incr moved
  set largest [expr {max($largest, abs($new_x - $x) + abs($new_y - $y))}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts [format "strip: %d cells moved, at most %.2f um; %d nets to route again" $moved \
  [ord::dbu_to_microns $largest] [dict size $rerouted]]

set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6-M7 $::env(ROUTE_UPPER_ADJUSTMENT)
set congestion_report $reports/1_strip_congestion.rpt
file delete $congestion_report
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
global_connect

write_db $build/1_strip.odb
write_def $build/1_strip.def

# timing on the global routes
estimate_parasitics -global_routing
read_sdc $::env(FUNC_SDC)
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/1_strip_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/1_strip_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/1_strip_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/1_strip_electrical.txt
