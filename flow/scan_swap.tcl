set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan swap: no scan_en port or net"
}
set scan_enable_net [$scan_enable getNet]

# flops by master
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage. The
# reset synchronizer flops are DFFASRHQN, which have no scan twin, and stay
# out of the chains. Any other register stops the run.
set plain {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(R|L|SL)$} $master_name]} {
    lappend plain $inst
  } elseif {[string match DFFASRHQN* $master_name]} {
    if {![string match *reset* [$inst getName]]} {
      error "scan swap: [$inst getName] ($master_name) has an asynchronous reset outside a reset synchronizer"
    }
    incr kept
  } elseif {[string match SDF* $master_name]} {
    error "scan swap: [$inst getName] is already a $master_name"
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }
}

# swap
# The kit's scan flop has two more pins, so the instance is made again under
# its own name rather than swapped in place.
foreach inst $plain {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set scan_master_name [string map {DFFHQN SDFH} $master_name]
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no master $scan_master_name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
}

puts "scan swap: [llength $plain] flops to SDFH, $kept reset synchronizer flops kept"
