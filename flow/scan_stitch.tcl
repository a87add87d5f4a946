set block [ord::get_db_block]
set core_chains 15
set bus_chain 15

# scan flops and their clock domains
# Each domain is traced forward from its clock port through the clock mux,
# buffers and clock gates to the flop clock pins. A flop that both ports
# reach, or neither, stops the run, since chains must never mix domains.
proc clock_domain_flops {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan stitch: no net on clock port $port_name"
  }
  set flops {}
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        continue
      } elseif {[string match SDFH* $master_name]} {
        if {$pin eq "CLK"} {
          lappend flops $inst
        }
      } elseif {[string match ICG* $master_name]} {
        if {$pin eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        continue
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set core_flops [clock_domain_flops $block clk_core]
set bus_flops [clock_domain_flops $block hclk]

set domain [dict create]
foreach inst $core_flops {
  dict set domain [$inst getName] core
}
foreach inst $bus_flops {
  if {[dict exists $domain [$inst getName]]} {
    error "scan stitch: [$inst getName] is clocked from both clk_core and hclk"
  }
  dict set domain [$inst getName] bus
}
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flop_count
    if {![dict exists $domain [$inst getName]]} {
      error "scan stitch: [$inst getName] is reached by neither clk_core nor hclk"
    }
  }
}
if {$scan_flop_count != [dict size $domain]} {
  error "scan stitch: $scan_flop_count scan flops but [dict size $domain] traced"
}

# first stages of the synchronizers, by their register name in sgs_sync
set first_stages [llength [lsearch -all -glob [dict keys $domain] *_sync.stage_first*]]
if {$first_stages == 0} {
  error "scan stitch: no synchronizer first stage found by name"
}

# ordering by location
# A group of flops is cut into an even number of columns by x. The chain runs
# down the first column and up the next, so it starts and ends on the north
# side, where the scan ports are.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {flops} {
  set placed {}
  set ymin inf
  set ymax -inf
  foreach inst $flops {
    lassign [center $inst] x y
    lappend placed [list $inst $x $y]
    set ymin [expr {min($ymin, $y)}]
    set ymax [expr {max($ymax, $y)}]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [llength $placed]
  set width [expr {max(1, [lindex $placed end 1] - [lindex $placed 0 1])}]
  set height [expr {max(1, $ymax - $ymin)}]
  set columns [expr {2 * max(1, round(sqrt($count * double($width) / $height) / 2.0))}]
  set columns [expr {min($columns, 2 * max(1, $count / 2))}]

  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set part [lsort -integer -index 2 [lrange $placed $first $last]]
    if {$column % 2 == 0} {
      set part [lreverse $part]
    }
    foreach entry $part {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port without the second stage.
proc avoid_first_stage_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *_sync.stage_first* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan stitch: a chain holds nothing but synchronizer first stages"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# core chains by location
# The core flops are cut into vertical strips of equal count, west to east,
# so chain i lies under scan_in[i] and scan_out[i] when those are placed in
# index order along the north edge.
set by_x {}
foreach inst $core_flops {
  lappend by_x [list $inst [lindex [center $inst] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set core_count [llength $by_x]
if {$core_count < $core_chains} {
  error "scan stitch: only $core_count clk_core flops for $core_chains chains"
}
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  set strip [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]
  lappend chains [avoid_first_stage_end [serpentine $strip]]
}

# hclk chain
if {![llength $bus_flops]} {
  error "scan stitch: no hclk flops"
}
lappend chains [avoid_first_stage_end [serpentine $bus_flops]]

# connections
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low, through a port buffer or straight from a tie
# cell. The buffer is kept and moved onto the chain; a tie cell left with no
# load is removed.
proc drive_scan_out {block bterm net} {
  set port_net [$bterm getNet]
  set driver "NULL"
  if {$port_net ne "NULL"} {
    set driver [$port_net getFirstOutput]
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port_net
    if {$port_net ne "NULL"} {
      $bterm disconnect
    }
    $bterm connect $net
  }
  if {$tie_net eq "NULL"} {
    return
  }

  set tie [$tie_net getFirstOutput]
  set loads [expr {[$tie_net getITermCount] + [$tie_net getBTermCount]}]
  if {$tie ne "NULL"} {
    if {![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      error "scan stitch: [$bterm getName] was driven by [[$tie getInst] getName], not a tie"
    }
    incr loads -1
  }
  if {$loads == 0} {
    if {$tie ne "NULL"} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}

set report {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  set source [port_net $block $scan_in]
  set index 0
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "scan stitch: [$inst getName] SI is already connected"
    }
    $scan_input connect $source
    set source [output_net $block [$inst findITerm QN] "scan_chain${chain}_[incr index]"]
  }
  drive_scan_out $block $scan_out $source

  set clock [expr {$chain == $bus_chain ? "hclk" : "clk_core"}]
  lappend report [list $chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# chain table
set lengths [lmap entry [lrange $report 0 [expr {$core_chains - 1}]] {lindex $entry 2}]
puts "scan stitch: [llength $report] chains, clk_core lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], hclk length [lindex $report $bus_chain 2], $first_stages synchronizer first stages"
if {[info exists ::env(SCAN_CHAIN_TABLE)]} {
  set table $::env(SCAN_CHAIN_TABLE)
} else {
  set table [file join $::env(BUILD) scan_chains.tsv]
}
file mkdir [file dirname $table]
set stream [open $table w]
puts $stream "chain\tclock\tlength\tfirst\tlast"
foreach entry $report {
  puts $stream [join $entry "\t"]
}
close $stream
