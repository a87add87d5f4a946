# release 1.1 read-ahead rule on a 1.0 database
# Since the 1.0 next_first already needs fewer than two slots ahead, the new one is
# next_first_1_0 & (no slot ahead | classifier active & remain_q[31:16] == 0), driven onto the
# existing net so that its loads and buffers stay. The combinational nets come from the patch
# point file, found by simulation; the registers are found by name, which synthesis keeps.

set block [ord::get_db_block]
set db [ord::get_db]
set patch_prefix eco1_patch
set net_prefix eco1_net

# nets of the patch point file: "signal <tab> ... <tab> equal: nets <tab> complement: nets"
set patch_points [open $::env(ECO1_PATCH_POINT)]
set equal_nets [dict create]
set complement_nets [dict create]
foreach line [split [read $patch_points] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  set signal [lindex $fields 0]
  dict set equal_nets $signal [lsearch -all -inline -not [lrange [lindex $fields 2] 1 end] -]
  dict set complement_nets $signal [lsearch -all -inline -not [lrange [lindex $fields 3] 1 end] -]
}
close $patch_points

# the first net of a list whose driver takes none of the others: the root of a buffer chain
proc root_net {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco1 patch: net $name of the patch point file is not in the database"
    }
    set fed 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getName] in $names} {
            set fed 1
          }
        }
      }
    }
    if {!$fed} {
      return $net
    }
  }
  error "eco1 patch: no root among $names"
}

set next_first_names [dict get $equal_nets u_fetch.next_first]
if {[llength $next_first_names] == 0} {
  error "eco1 patch: the patch point file has no net equal to u_fetch.next_first"
}
set next_first [root_net $block $next_first_names]
set slot_free_nets {}
foreach slot {0 1 2 3} {
  set names [dict get $complement_nets "u_fetch.slot_ahead\[$slot\]"]
  if {[llength $names] == 0} {
    error "eco1 patch: no net is the complement of u_fetch.slot_ahead\[$slot\]"
  }
  lappend slot_free_nets [root_net $block $names]
}

# register outputs by instance name; the scan flops have only QN, the complement of the state
proc register_complement {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1 patch: [llength $found] registers match $pattern"
  }
  set inst [lindex $found 0]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "eco1 patch: [$inst getName] is a [[$inst getMaster] getName], not a scan flop with QN"
  }
  return [[$inst findITerm QN] getNet]
}

set remain_low_nets {}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend remain_low_nets [register_complement $block "^u_fetch\\.u_classify\\.remain_q\\\[$bit\\\]\\$"]
}
set active_low [register_complement $block {^u_fetch\.u_classify\.active_q\$}]

# one patch cell at the mean place of the cells it connects to
set ::eco1_new_insts {}
set ::eco1_changed_nets {}
proc patch_cell {block name master inputs output} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco1 patch: cannot create $name of $master"
  }
  set x 0
  set y 0
  set count 0
  foreach {pin net} [concat $inputs $output] {
    [$inst findITerm $pin] connect $net
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [$other isPlaced]} {
        set box [$other getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {[lsearch -exact $::eco1_changed_nets [$net getName]] < 0} {
      lappend ::eco1_changed_nets [$net getName]
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  lappend ::eco1_new_insts $name
  return $inst
}

# the 1.0 term moves to a net of its own, and next_first gets the new driver
set driver ""
foreach iterm [$next_first getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
if {$driver eq ""} {
  error "eco1 patch: [$next_first getName] has no driver"
}
set old_term [odb::dbNet_create $block ${net_prefix}_next_first_1_0]
$driver disconnect
$driver connect $old_term

# no slot ahead of the current list
set none_ahead [odb::dbNet_create $block ${net_prefix}_none_ahead]
patch_cell $block ${patch_prefix}_none_ahead AND4x1_ASAP7_75t_R \
  [list A [lindex $slot_free_nets 0] B [lindex $slot_free_nets 1] C [lindex $slot_free_nets 2] D [lindex $slot_free_nets 3]] \
  [list Y $none_ahead]

# classifier active with less than 64 KB left
set quarter_nets {}
foreach quarter {0 1 2 3} {
  set net [odb::dbNet_create $block ${net_prefix}_remain_low_$quarter]
  set bits [lrange $remain_low_nets [expr {4 * $quarter}] [expr {4 * $quarter + 3}]]
  patch_cell $block ${patch_prefix}_remain_low_$quarter AND4x1_ASAP7_75t_R \
    [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3]] [list Y $net]
  lappend quarter_nets $net
}
set active [odb::dbNet_create $block ${net_prefix}_active]
patch_cell $block ${patch_prefix}_active INVx1_ASAP7_75t_R [list A $active_low] [list Y $active]
set tail [odb::dbNet_create $block ${net_prefix}_tail]
patch_cell $block ${patch_prefix}_tail AND5x1_ASAP7_75t_R \
  [list A [lindex $quarter_nets 0] B [lindex $quarter_nets 1] C [lindex $quarter_nets 2] D [lindex $quarter_nets 3] E $active] \
  [list Y $tail]

# the new next_first
patch_cell $block ${patch_prefix}_next_first OA21x2_ASAP7_75t_SL \
  [list A1 $none_ahead A2 $tail B $old_term] [list Y $next_first]

puts "eco1 patch: next_first on [$next_first getName], driven by [llength $::eco1_new_insts] new cells:\
  [join $::eco1_new_insts {, }]"
puts "eco1 patch: [llength $::eco1_changed_nets] nets changed"
