# release 1.2: a buffer slot is released as its last entry is read
# The busy_q[s] register's next state gains the term !(load & oldest_slot == s & &read_q[s][2:0]), taken in
# at its reset input: that input of the register's data gate, !rst, moves to a spare gate that gives
# !rst & !(load & select & last). Every cell is a placed spare of release 1.1, so only connections change.
#   nand     NAND2 (load, select)              the slot is not being read
#   nor      NOR2 (nand, !last)                the last entry of the slot is being read
#   release  NOR2 (rst, nor), or AOI22 or OAI22 with both inputs of each pair on one of the two nets

set block [ord::get_db_block]
set net_prefix eco2_net

# nets of the patch point files: "signal <tab> ... <tab> equal: nets <tab> complement: nets"
set equal_nets [dict create]
set complement_nets [dict create]
foreach path $::env(ECO2_PATCH_POINT) {
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    set signal [lindex $fields 0]
    dict set equal_nets $signal [lsearch -all -inline -not [lrange [lindex $fields 2] 1 end] -]
    dict set complement_nets $signal [lsearch -all -inline -not [lrange [lindex $fields 3] 1 end] -]
  }
  close $stream
}

# Of the nets that carry a signal, the one with a pin nearest to a given cell, so that the new wire is
# short and no far branch of a buffer tree takes a load
proc patch_net {block nets signal spare} {
  if {![dict exists $nets $signal]} {
    error "eco2 patch: $signal is not in the patch point files"
  }
  lassign [$spare getLocation] spare_x spare_y
  set best ""
  foreach name [dict get $nets $signal] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco2 patch: net $name of $signal is not in the database"
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco2 patch: no net carries $signal in the needed polarity"
  }
  return $best
}

# the spare choice: revision, slot, nand, nor, release
set choice {}
set stream [open $::env(ECO2_SPARES)]
foreach line [split [read $stream] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] < 5 || [lindex $fields 0] eq "revision"} {
    continue
  }
  lassign $fields revision slot nand nor release
  if {$revision eq $::env(ECO2_REVISION)} {
    dict set choice $slot [list $nand $nor $release]
  }
}
close $stream
if {[lsort [dict keys $choice]] ne {0 1 2 3}} {
  error "eco2 patch: the spare choice for $::env(ECO2_REVISION) names slots [lsort [dict keys $choice]], not 0 to 3"
}

# a spare whose inputs are all on its tie net and whose output is free
proc use_spare {block name master_patterns} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2 patch: no spare cell $name"
  }
  set master [[$inst getMaster] getName]
  set known 0
  foreach pattern $master_patterns {
    if {[string match $pattern $master]} {
      set known 1
    }
  }
  if {!$known} {
    error "eco2 patch: $name is a $master, not one of $master_patterns"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "eco2 patch: spare $name already drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      error "eco2 patch: spare $name input [[$iterm getMTerm] getName] is not on a spare tie net"
    }
  }
  lappend ::eco2_used_spares [list $name $master]
  return $inst
}

# Spares and their tie nets are dont_touch, which also stops a reconnection: it is lifted for the edit
# and set again, so that a used spare stays out of any later repair.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2 patch: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set objects [list $inst $net]
  if {$old ne "NULL"} {
    lappend objects $old
    lappend ::eco2_changed_nets [$old getName]
  }
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
  lappend ::eco2_changed_nets [$net getName]
}

# a spare gate on its input nets, driving a new net
proc spare_gate {block inst inputs name} {
  foreach {pin net} $inputs {
    reconnect $inst $pin $net
  }
  set output [odb::dbNet_create $block $name]
  reconnect $inst Y $output
  return $output
}

set ::eco2_changed_nets {}
set ::eco2_used_spares {}
set ::eco2_moved_pins {}
dict for {slot cells} $choice {
  lassign $cells nand_name nor_name release_name
  set nand [use_spare $block $nand_name NAND2*]
  set nor [use_spare $block $nor_name NOR2*]
  set release [use_spare $block $release_name {NOR2* AOI22* OAI22*}]
  set load [patch_net $block $equal_nets u_fetch.u_buffer.load $nand]
  set select [patch_net $block $equal_nets "select\[$slot\]" $nand]
  set not_last [patch_net $block $complement_nets "last_entry\[$slot\]" $nor]

  # the reset input of the register's data gate
  set register {}
  foreach inst [$block getInsts] {
    if {[string match "u_fetch.u_buffer.busy_q\\\[$slot\\\]*" [string map {\\ {}} [$inst getName]]]} {
      lappend register $inst
    }
  }
  if {[llength $register] != 1} {
    error "eco2 patch: [llength $register] registers busy_q\[$slot\]"
  }
  set data_gate {}
  set data_net [[[lindex $register 0] findITerm D] getNet]
  foreach iterm [$data_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set data_gate [$iterm getInst]
    }
  }
  set reset_names [dict get $complement_nets u_fetch.u_buffer.rst]
  set reset_pins {}
  foreach iterm [$data_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $reset_names} {
      lappend reset_pins [[$iterm getMTerm] getName]
    }
  }
  if {[llength $reset_pins] != 1} {
    error "eco2 patch: [$data_gate getName] has [llength $reset_pins] inputs on !rst, not one"
  }

  # rst from the branch nearest the register, since the block's reset tree also times the ports
  set rst [patch_net $block $equal_nets u_fetch.u_buffer.rst $data_gate]

  set not_read [spare_gate $block $nand [list A $load B $select] ${net_prefix}_not_read_$slot]
  set last_read [spare_gate $block $nor [list A $not_read B $not_last] ${net_prefix}_last_read_$slot]
  switch -glob [[$release getMaster] getName] {
    NOR2* {set inputs [list A $rst B $last_read]}
    AOI22* {set inputs [list A1 $rst A2 $rst B1 $last_read B2 $last_read]}
    OAI22* {set inputs [list A1 $rst A2 $last_read B1 $rst B2 $last_read]}
  }
  set kept [spare_gate $block $release $inputs ${net_prefix}_kept_$slot]
  set pin [lindex $reset_pins 0]
  reconnect $data_gate $pin $kept
  lappend ::eco2_moved_pins [list $slot [$data_gate getName] $pin [$kept getName]]
  puts "eco2 patch: slot $slot, [$data_gate getName]/$pin to [$kept getName] from $nand_name, $nor_name and $release_name;\
    load [$load getName], select [$select getName], !last [$not_last getName], rst [$rst getName]"
}
set ::eco2_changed_nets [lsort -unique $::eco2_changed_nets]
