read_db $::env(CLOCK_DB)
source flow/settings.tcl
set corner $::env(CORNERS)
set mode $::env(CLOCK_MODE)

# limits on clock path slew that the SDC sets, kept as it is read
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    set limit [lindex $values 0]
    foreach object [lindex $values 1] {
      lappend ::clock_slew_limits [get_name $object] $limit
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# the network of each clock, traced from its source port through buffers, muxes and clock gates
proc network {block port} {
  set pins {}
  set registers {}
  set macros {}
  set gates {}
  set pending [list [[$block findBTerm $port] getNet]]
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
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend pins $pin
      if {[$master isBlock]} {
        lappend macros $pin
      } elseif {[string match ICG* [$master getName]]} {
        lappend gates $pin
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        lappend registers $pin
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $pins $registers $macros $gates]
}

set block [ord::get_db_block]
set failures 0
set stream [open $::env(CLOCK_REPORT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_name [lindex [get_property $clock sources] 0]]
  lassign [network $block $port] pins registers macros gates

  # insertion at the register clock pins, midway between early and late
  set middles {}
  set early {}
  set late {}
  foreach pin $registers {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {$low eq "" || $high eq ""} {
      continue
    }
    lappend early $low
    lappend late $high
    lappend middles [expr {($low + $high) / 2}]
  }
  if {![llength $middles]} {
    puts $stream "$name $mode $corner: no register is reached"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set macro_middles [lmap pin $macros {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
  }]

  # slew at every pin of the tree, and at the clock pins of registers, macros and clock gates
  set worst [dict create]
  foreach {kind members} [list tree $pins registers $registers macros $macros gates $gates] {
    dict set worst $kind [list 0.0 none]
    foreach pin $members {
      set slew [get_property $pin slew_max]
      if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [get_full_name $pin]]
      }
    }
  }
  set limit none
  if {[dict exists $clock_slew_limits $name]} {
    set limit [dict get $clock_slew_limits $name]
  }

  puts $stream [format "%s %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $name $mode $corner [llength $middles] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean $skew]
  if {[llength $macro_middles]} {
    puts $stream [format "%s %s %s: %d macro clock pins, insertion %.1f to %.1f ps" $name $mode $corner \
      [llength $macro_middles] [tcl::mathfunc::min {*}$macro_middles] [tcl::mathfunc::max {*}$macro_middles]]
  }
  foreach {kind count} [list tree [llength $pins] registers [llength $registers] macros [llength $macros] \
    gates [llength $gates]] {
    if {$count} {
      lassign [dict get $worst $kind] slew pin
      puts $stream [format "%s %s %s: slew at most %.1f ps over %d pins of %s (%s), limit %s" $name $mode \
        $corner $slew $count $kind $pin $limit]
    }
  }
  if {$limit ne "none"} {
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        puts $stream [format "FAIL %s %s %s: slew %.1f ps over %s ps at %s" $name $mode $corner $slew $limit \
          [get_full_name $pin]]
        incr failures
      }
    }
  }
}
close $stream
set stream [open $::env(CLOCK_REPORT)]
puts -nonewline [read $stream]
close $stream
if {$failures} {
  error "clock report: $failures failures at $mode $corner"
}
