# The core reset reaches the gates in front of the west and east output ports through a branch of its
# own, so that the reset tree of the registers (some 1,100 gate inputs) doesn't load the path from the
# reset synchronizer to the ports.
set block [ord::get_db_block]
set db [ord::get_db]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# reset tree from the synchronizer's test bypass, through buffers and inverters, with the parity of each net
set source [$block findInst u_core_reset.u_bypass]
if {$source eq "NULL"} {
  error "port reset branch: no u_core_reset.u_bypass"
}
set root [[output_iterm $source] getNet]
set parity_of [dict create [$root getName] 0]
set pending [list $root 0]
while {[llength $pending]} {
  lassign $pending net parity
  set pending [lrange $pending 2 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      continue
    }
    set next [[output_iterm [$iterm getInst]] getNet]
    if {$next eq "NULL" || [dict exists $parity_of [$next getName]]} {
      continue
    }
    set next_parity [expr {[string match INV* [$master getName]] ? 1 - $parity : $parity}]
    dict set parity_of [$next getName] $next_parity
    lappend pending $next $next_parity
  }
}

# gates that drive a west or east output port and take the reset on one input
set loads [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  if {[regexp {^(cmd_|m_axi_|ret_)} $name]} {
    set edge west
  } elseif {[regexp {^ch[0-9]+_(sub|cpl)_} $name]} {
    set edge east
  } else {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  # through the port's own buffer to the gate
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[$driver getInst] findITerm A] getNet]
    set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
  }
  if {$driver eq "NULL"} {
    continue
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set input_net [[$iterm getNet] getName]
    if {[dict exists $parity_of $input_net] && $input_net ne [$root getName]} {
      dict lappend loads [list $edge [dict get $parity_of $input_net]] $iterm
    }
  }
}
if {[dict size $loads] == 0} {
  error "port reset branch: no port gate found on the core reset tree"
}

# For each edge and polarity, a trunk driver at the centre of its gates feeds one leaf buffer for
# every four gates in their order along the edge. The branch is dont_touch, because the repairs would
# otherwise merge it back into the registers' tree.
set trunk_kind {0 BUFx4_ASAP7_75t_R 1 INVx4_ASAP7_75t_R}
set leaf_master [$db findMaster BUFx3_ASAP7_75t_R]
set leaf_gates 4

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# the driver takes the net's name with a suffix, since a cell and a net of one name stop netlist readers
proc branch_driver {block master name input x y} {
  set driver [odb::dbInst_create $block $master ${name}_drive]
  set net [odb::dbNet_create $block $name]
  [$driver findITerm A] connect $input
  [$driver findITerm Y] connect $net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  return $net
}

set emptied {}
set branch_nets {}
dict for {key iterms} $loads {
  lassign $key edge parity
  foreach iterm $iterms {
    lappend emptied [[$iterm getNet] getName]
    $iterm disconnect
  }
  set trunk [branch_driver $block [$db findMaster [dict get $trunk_kind $parity]] port_reset_${edge}_$parity \
    $root {*}[centre $iterms]]
  lappend branch_nets $trunk

  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
  }}} $iterms]
  set leaves 0
  for {set first 0} {$first < [llength $ordered]} {incr first $leaf_gates} {
    set group [lrange $ordered $first [expr {$first + $leaf_gates - 1}]]
    set leaf [branch_driver $block $leaf_master port_reset_${edge}_${parity}_[incr leaves] $trunk {*}[centre $group]]
    foreach iterm $group {
      $iterm connect $leaf
    }
    lappend branch_nets $leaf
  }
  puts "port reset branch: $edge edge, parity $parity, [llength $iterms] port gates on $leaves leaves of net [$trunk getName]"
}
foreach net $branch_nets {
  $net setDoNotTouch 1
  [[$net getFirstOutput] getInst] setDoNotTouch 1
}

# buffers of the old tree left without a load
set removed 0
set nets [lsort -unique $emptied]
while {[llength $nets]} {
  set name [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend nets [$input_net getName]
  }
}
puts "port reset branch: $removed buffers of the old tree removed"
