# The core reset reaches the gates in front of the west and east output ports through a branch of its
# own, one driver for each edge and polarity, so that the reset tree of the registers (some 1,100 gate
# inputs) doesn't load the path from the reset synchronizer to the ports.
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

# one driver for each edge and polarity, at the centre of its gates
set kind_of {0 BUFx4_ASAP7_75t_R 1 INVx3_ASAP7_75t_R}
set emptied {}
dict for {key iterms} $loads {
  lassign $key edge parity
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    lappend emptied [[$iterm getNet] getName]
  }
  set count [llength $iterms]
  set driver [odb::dbInst_create $block [$db findMaster [dict get $kind_of $parity]] port_reset_${edge}_$parity]
  set net [odb::dbNet_create $block port_reset_${edge}_$parity]
  [$driver findITerm A] connect $root
  [$driver findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $driver setLocation [expr {$x / $count}] [expr {$y / $count}]
  $driver setPlacementStatus PLACED
  puts "port reset branch: $edge edge, parity $parity, $count port gates on [$driver getName]"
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
