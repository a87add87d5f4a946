# Spare cells for later changes in metal alone, placed after global placement so that the placer
# legalizes them, the clock tree reaches the spare flops and the scan stitch puts them on chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# group contents, kind and threshold flavour
# The small drives are SLVT and the medium ones LVT, so that a term built from spares can meet the
# grade's clock; AOI22 and OAI22 come at x1 alone and BUF starts at x2.
set spare_kinds {
  INVx1 SL INVx2 L BUFx2 SL BUFx3 L NAND2x1 SL NAND2x2 L NOR2x1 SL NOR2x2 L
  AOI22x1 SL OAI22x1 SL XOR2x1 SL XOR2x2 L
}
set spare_flop {SDFHx1 L}
set spare_tie {TIELOx1 R}

# group places: a coarse grid over the core and four groups on the quartiles of each busy unit
lassign $::env(SPARE_GRID) grid_columns grid_rows
set dense_units $::env(SPARE_UNITS)

# keep-outs of the macros and their halos
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
  lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# a point inside a keep-out moves to the nearest free point, on rings half a micron apart
proc spare_point {x y keepouts core margin} {
  set step [expr {$margin / 2}]
  for {set ring 0} {$ring <= 80} {incr ring} {
    set free {}
    for {set offset [expr {-$ring}]} {$offset <= $ring} {incr offset} {
      foreach {dx dy} [list $offset [expr {-$ring}] $offset $ring [expr {-$ring}] $offset $ring $offset] {
        set point_x [expr {$x + $dx * $step}]
        set point_y [expr {$y + $dy * $step}]
        if {$point_x < [$core xMin] + $margin || $point_x > [$core xMax] - 8 * $margin
            || $point_y < [$core yMin] + $margin || $point_y > [$core yMax] - $margin} {
          continue
        }
        set inside 0
        foreach box $keepouts {
          lassign $box low_x low_y high_x high_y
          if {$point_x > $low_x - 8 * $margin && $point_x < $high_x + $margin
              && $point_y > $low_y - $margin && $point_y < $high_y + $margin} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend free [list [expr {hypot($dx, $dy)}] $point_x $point_y]
        }
      }
    }
    if {[llength $free]} {
      return [lrange [lindex [lsort -real -index 0 $free] 0] 1 2]
    }
  }
  error "spares: no free point within 40 um of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

set margin $dbu
set points {}
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $width / $grid_columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $height / $grid_rows)}]
    lappend points [spare_point $x $y $keepouts $core $margin]
  }
}
foreach unit $dense_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "${unit}.*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 4} {
    error "spares: no cells of $unit found by name"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set count [llength $xs]
  foreach y_share {0.25 0.75} {
    foreach x_share {0.25 0.75} {
      lappend points [spare_point [lindex $xs [expr {int($x_share * $count)}]] \
        [lindex $ys [expr {int($y_share * $count)}]] $keepouts $core $margin]
    }
  }
}

# nets that the spare flops take: the core clock before its tree, and the scan enable
set clock_net [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
  error "spares: no core clock or scan enable net"
}

proc spare_master {db kind flavour} {
  set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spares: no master ${kind}_ASAP7_75t_$flavour"
  }
  return $master
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set area 0.0
set cell_count 0
set flop_count 0
for {set group 0} {$group < [llength $points]} {incr group} {
  lassign [lindex $points $group] x y
  set prefix [format "spare_%02d" $group]
  set tie [odb::dbInst_create $block [spare_master $db {*}$spare_tie] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {kind flavour} $spare_kinds {
    set inst [odb::dbInst_create $block [spare_master $db $kind $flavour] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }

  # the gates and the tie are dont_touch; the flop stays free, since the tree builder stops on a
  # dont_touch flop
  foreach inst $cells {
    $inst setDoNotTouch 1
  }

  # every second group has a scan flop with its data input tied, clocked and stitched like the others
  if {$group % 2 == 0} {
    set flop [odb::dbInst_create $block [spare_master $db {*}$spare_flop] ${prefix}_flop]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable_net
    lappend cells $flop
    incr flop_count
  }
  $tie_net setDoNotTouch 1

  # side by side from the group's point, for the placer to legalize
  set left $x
  foreach inst $cells {
    $inst setLocation $left [expr {$y - ($y - [$core yMin]) % $row_height}]
    $inst setPlacementStatus PLACED
    set left [expr {$left + [[$inst getMaster] getWidth]}]
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    incr cell_count
  }
}
puts [format "spares: %d groups, %d cells with %d flops, %.1f um2" [llength $points] $cell_count $flop_count $area]
