set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# group contents
# Each kind comes at a small and a medium drive where the kit has both outside the fractional cells,
# which the flow does not use. AOI22 and OAI22 have x1 alone, and BUF starts at x2.
set spare_kinds {INVx1 INVx2 BUFx2 BUFx3 NAND2x1 NAND2x2 NOR2x1 NOR2x2 AOI22x1 OAI22x1 XOR2x1 XOR2x2}
set spare_flop SDFHx1
set spare_tie TIELOx1
set flavour ASAP7_75t_R

# group places
# A coarse grid covers the core and a finer one each unit that the read-ahead change and later fixes
# are most likely to touch. The 36 groups take 57 um2, which the strip revision holds below 67%.
set grid_columns 6
set grid_rows 4
set dense_units {u_fetch u_dispatch u_retire}

# keep-outs of the macros, their halos and the hard blockages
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
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A point inside a keep-out moves to the nearest free point on rings of half a micron around it.
proc free_point {x y keepouts core margin} {
  set step [expr {$margin / 2}]
  for {set ring 0} {$ring <= 80} {incr ring} {
    set free {}
    for {set offset [expr {-$ring}]} {$offset <= $ring} {incr offset} {
      foreach {dx dy} [list $offset [expr {-$ring}] $offset $ring [expr {-$ring}] $offset $ring $offset] {
        set point_x [expr {$x + $dx * $step}]
        set point_y [expr {$y + $dy * $step}]
        if {$point_x < [$core xMin] + $margin || $point_x > [$core xMax] - $margin
            || $point_y < [$core yMin] + $margin || $point_y > [$core yMax] - $margin} {
          continue
        }
        set inside 0
        foreach box $keepouts {
          lassign $box low_x low_y high_x high_y
          if {$point_x > $low_x - $margin && $point_x < $high_x + $margin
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
  error "eco1 spares: no free point within 40 um of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

set margin $dbu
set points {}
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $width / $grid_columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $height / $grid_rows)}]
    lappend points [free_point $x $y $keepouts $core $margin]
  }
}

# the finer grid sits on the quartiles of each unit's registers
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
    error "eco1 spares: no registers of $unit found by name"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set count [llength $xs]
  foreach y_share {0.25 0.75} {
    foreach x_share {0.25 0.75} {
      set x [lindex $xs [expr {int($x_share * $count)}]]
      set y [lindex $ys [expr {int($y_share * $count)}]]
      lappend points [free_point $x $y $keepouts $core $margin]
    }
  }
}

# scan chains, traced from each scan_in port through buffers and inverters
set chain_table $::env(ECO1_CHAIN_TABLE)
set stream [open $chain_table]
set table_header [gets $stream]
set table_rows {}
while {[gets $stream line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend table_rows [split $line "\t"]
  }
}
close $stream
if {$table_header ne "chain\tclock\tlength\tfirst\tlast" || [llength $table_rows] == 0} {
  error "eco1 spares: $chain_table is not a chain table"
}

proc next_scan_input {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chains [dict create]
foreach row $table_rows {
  lassign $row chain clock length first last
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco1 spares: no net on scan_in\[$chain\]"
  }
  set flops {}
  set net [$port getNet]
  while {1} {
    set found [next_scan_input $net]
    if {[llength $found] != 1} {
      error "eco1 spares: chain $chain forks or ends after [llength $flops] flops"
    }
    set sink [lindex $found 0]
    if {[string match *dbBTerm* $sink]} {
      break
    }
    set inst [$sink getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] != $length || [[lindex $flops 0] getName] ne $first || [[lindex $flops end] getName] ne $last} {
    error "eco1 spares: chain $chain holds [llength $flops] flops from [[lindex $flops 0] getName], the table gives $length from $first"
  }
  dict set chains $chain [dict create clock $clock length $length flops $flops]
}

# ungated leaves of the clk_core tree
# The tree is traced from the port through the clock mux and buffers, and stops at the clock gates.
set leaf_sinks {}
set pending [list [[$block findBTerm clk_core] getNet]]
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set flops {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      incr others
    } else {
      incr others
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {[llength $flops] && $others == 0} {
    foreach inst $flops {
      lassign [$inst getLocation] x y
      lappend leaf_sinks [list $x $y $net]
    }
  }
}
if {![llength $leaf_sinks]} {
  error "eco1 spares: no ungated clk_core leaf found"
}

# groups
set group_rows {}
set spare_flops {}
set spare_area [dict create]
set spare_count [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set group 0} {$group < [llength $points]} {incr group} {
  lassign [lindex $points $group] x y
  set prefix [format "spare_%02d" $group]
  set kinds $spare_kinds
  if {$group % 2 == 0} {
    lappend kinds $spare_flop
  }

  set tie [odb::dbInst_create $block [$db findMaster ${spare_tie}_$flavour] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set flop ""
  foreach kind $kinds {
    set master [$db findMaster ${kind}_$flavour]
    if {$master eq "NULL"} {
      error "eco1 spares: no master ${kind}_$flavour"
    }
    if {$kind eq $spare_flop} {
      set flop [odb::dbInst_create $block $master ${prefix}_flop]
      [$flop findITerm D] connect $tie_net
      lappend cells $flop
      continue
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }

  # cells side by side from the group's point, for the placer to legalize
  set left $x
  foreach inst $cells {
    $inst setLocation $left [expr {$y - ($y - [$core yMin]) % $row_height}]
    $inst setPlacementStatus PLACED
    set left [expr {$left + [[$inst getMaster] getWidth]}]
    set name [[$inst getMaster] getName]
    dict incr spare_count $name
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    if {![dict exists $spare_area $name]} {
      dict set spare_area $name 0.0
    }
    dict set spare_area $name [expr {[dict get $spare_area $name] + $area}]
    lappend ::eco1_spare_insts [$inst getName]
  }

  # The gates and the tie are dont_touch. The flop stays free, because a dont_touch flop stops the
  # clock tree tools.
  foreach inst $cells {
    if {$inst ne $flop} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  lappend ::eco1_changed_nets ${prefix}_low
  if {$flop ne ""} {
    lappend spare_flops [list $group $flop $x $y]
  }
  lappend group_rows [list $group $x $y [llength $cells] $flop]
}

# chain of each spare flop
# Every spare flop joins a clk_core chain, the nearest one that keeps the chains within one flop of
# each other. A chain's distance is that of its nearest flop after the first.
set core_chains {}
dict for {chain entry} $chains {
  if {[dict get $entry clock] eq "clk_core"} {
    lappend core_chains $chain
  }
}
set total [llength $spare_flops]
dict for {chain entry} $chains {
  if {$chain in $core_chains} {
    incr total [dict get $entry length]
  }
}
set low [expr {$total / [llength $core_chains]}]
set high [expr {$low + ($total % [llength $core_chains] ? 1 : 0)}]

set pairs {}
set nearest_flop [dict create]
set distance_to [dict create]
foreach spare $spare_flops {
  lassign $spare group flop x y
  foreach chain $core_chains {
    set best inf
    set nearest ""
    foreach inst [lrange [dict get $chains $chain flops] 1 end] {
      lassign [$inst getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $inst
      }
    }
    dict set nearest_flop $group $chain $nearest
    dict set distance_to $group $chain $best
    lappend pairs [list $best $group $chain]
  }
}

set taken [dict create]
foreach chain $core_chains {
  dict set taken $chain 0
  set length [dict get $chains $chain length]
  if {$length > $high} {
    error "eco1 spares: chain $chain of $length flops is already over the balanced length $high"
  }
}
set assigned [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance group chain
  if {![dict exists $assigned $group] && [dict get $chains $chain length] + [dict get $taken $chain] < $high} {
    dict set assigned $group $chain
    dict incr taken $chain
  }
}

# chains still short of the low length take the flop that costs least to move from a chain with room
foreach chain $core_chains {
  while {[dict get $chains $chain length] + [dict get $taken $chain] < $low} {
    set best inf
    set move ""
    dict for {group from} $assigned {
      if {[dict get $chains $from length] + [dict get $taken $from] <= $low} {
        continue
      }
      set cost [expr {[dict get $distance_to $group $chain] - [dict get $distance_to $group $from]}]
      if {$cost < $best} {
        set best $cost
        set move $group
      }
    }
    if {$move eq ""} {
      error "eco1 spares: chain $chain cannot reach $low flops"
    }
    dict incr taken [dict get $assigned $move] -1
    dict set assigned $move $chain
    dict incr taken $chain
  }
}
if {[dict size $assigned] != [llength $spare_flops]} {
  error "eco1 spares: [dict size $assigned] of [llength $spare_flops] spare flops found a chain"
}

# stitch, clock and scan enable
# The spare goes in ahead of its chain's nearest flop, whose scan input it takes over, and shares
# that flop's scan enable net. Its clock is the nearest ungated leaf.
set spare_chain [dict create]
foreach spare $spare_flops {
  lassign $spare group flop x y
  set chain [dict get $assigned $group]
  set successor [dict get $nearest_flop $group $chain]
  set prefix [format "spare_%02d" $group]

  set scan_input [$successor findITerm SI]
  set upstream [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $upstream
  set scan_net [odb::dbNet_create $block ${prefix}_scan]
  [$flop findITerm QN] connect $scan_net
  $scan_input connect $scan_net
  set enable [[$successor findITerm SE] getNet]
  [$flop findITerm SE] connect $enable

  set best inf
  foreach sink $leaf_sinks {
    lassign $sink sink_x sink_y net
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set leaf $net
    }
  }
  [$flop findITerm CLK] connect $leaf

  lappend ::eco1_changed_nets [$upstream getName] ${prefix}_scan [$enable getName] [$leaf getName]
  dict set spare_chain $group $chain
  dict set chains $chain length [expr {[dict get $chains $chain length] + 1}]
  puts [format "eco1 spares: %s on chain %d ahead of %s, clock %s, %.1f um from its nearest leaf flop" \
    [$flop getName] $chain [$successor getName] [$leaf getName] [expr {$best / double($dbu)}]]
}
global_connect

# tables of the groups and of the chains
set build $::env(ECO1_BUILD)
set stream [open $build/spares.tsv w]
puts $stream "group\tx\ty\tcells\tflop\tchain"
foreach row $group_rows {
  lassign $row group x y cells flop
  puts $stream [format "%d\t%.3f\t%.3f\t%d\t%s\t%s" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    $cells [expr {$flop eq "" ? "-" : [$flop getName]}] \
    [expr {[dict exists $spare_chain $group] ? [dict get $spare_chain $group] : "-"}]]
}
close $stream

set stream [open $build/scan_chains.tsv w]
puts $stream $table_header
foreach row $table_rows {
  lassign $row chain clock length first last
  puts $stream [join [list $chain $clock [dict get $chains $chain length] $first $last] "\t"]
}
close $stream

set stream [open $build/spare_cells.txt w]
set spare_total 0.0
foreach name [lsort [dict keys $spare_count]] {
  puts $stream [format "%s %d %.3f" $name [dict get $spare_count $name] [dict get $spare_area $name]]
  set spare_total [expr {$spare_total + [dict get $spare_area $name]}]
}
puts $stream [format "total %d %.3f" [llength $::eco1_spare_insts] $spare_total]
close $stream
set ::eco1_spare_area $spare_total
set core_lengths [lmap chain $core_chains {dict get $chains $chain length}]
puts [format "eco1 spares: %d groups, %d cells, %d flops, %.2f um2; clk_core chains %d to %d flops" \
  [llength $points] [llength $::eco1_spare_insts] [llength $spare_flops] $spare_total \
  [tcl::mathfunc::min {*}$core_lengths] [tcl::mathfunc::max {*}$core_lengths]]
