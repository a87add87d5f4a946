read_db $::env(BUILD)/7_place.odb
source flow/settings.tcl
source $::env(LAYOUT_OPTIONS)
set_routing_layers -signal M2-M7 -clock M4-M7

# on-chip variation, and the wider margin on the macros' typical-only views; the SDC may set its own
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells
read_sdc $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock loads below a net, through buffers, inverters, the clock muxes and optionally the clock gates,
# each with the parity of the inverters above it
proc clock_loads {net {through_gates 1}} {
  set registers {}
  set macros {}
  set pending [list $net 0]
  set seen [dict create]
  while {[llength $pending]} {
    lassign $pending net parity
    set pending [lrange $pending 2 end]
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
      set name [$master getName]
      if {[$master isBlock]} {
        lappend macros $iterm $parity
      } elseif {[string match ICG* $name]} {
        if {$through_gates && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet] $parity
        }
      } elseif {[$master isSequential]} {
        lappend registers $iterm $parity
      } else {
        set output_parity [expr {[string match INV* $name] ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] $output_parity
          }
        }
      }
    }
  }
  return [list $registers $macros]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "no output net on [$inst getName]"
}

# clock roots
# each clock mux moves to the centre of the registers of its clock, so that the tree grows from there
# and the wire from the north clock pin becomes one buffered trunk
foreach mux_name {u_core_clock_mux.u_mux u_ahb_clock_mux.u_mux} {
  set mux [$block findInst $mux_name]
  lassign [clock_loads [output_net $mux]] registers
  set x 0.0
  set y 0.0
  foreach {iterm parity} $registers {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [expr {[llength $registers] / 2}]
  $mux setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
  puts [format "clock root %s: %d registers, centre %.1f %.1f um" $mux_name $count \
    [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# scan_clk runs some 90 um from its north pin to both muxes, with 110 ps of slew at the slow corner
# behind the small port buffer, so a strong buffer beside the pin drives the muxes; dont_touch keeps
# it from the repairs, which see an untimed net there in functional mode
set scan_clock_pin [[$block findBTerm scan_clk] getBBox]
set mux_pin [[$block findInst u_core_clock_mux.u_mux] findITerm B1]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [[$mux_pin getNet] getName] -buffer_name clkbuf_scan_clk \
  -net_name clknet_scan_clk \
  -location [list [ord::dbu_to_microns [$scan_clock_pin xCenter]] [ord::dbu_to_microns [$scan_clock_pin yCenter]]]
set scan_clock_net [$mux_pin getNet]
$scan_clock_net setDoNotTouch 1
[[$scan_clock_net getFirstOutput] getInst] setDoNotTouch 1
detailed_placement

# SRAM clock pins
# the tree builder would give the macros a tree of their own, clocked well ahead of the registers, so
# their clock pins leave the network now and join the register tree once it is built
set macro_pins {}
foreach mux_name {u_core_clock_mux.u_mux u_ahb_clock_mux.u_mux} {
  set root [output_net [$block findInst $mux_name]]
  lassign [clock_loads $root] registers macros
  foreach {iterm parity} $macros {
    lappend macro_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "clock tree: [expr {[llength $macro_pins] / 2}] macro clock pins taken off"

# clock trees
set clock_buffers [lmap size {4 8 12} { format BUFx%d_ASAP7_75t_L $size }]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels {*}$tool_options(clock_tree)

# macro clock pins on the register tree
# The macros of one band row share a trunk buffer at the middle of their clock pins, fed two levels
# above the register leaves, and each macro has a buffer beside its clock pins (25 fF each), so the
# macros take as many buffers as the registers. A buffer for each pin halfway between the feed and the
# pin put up to 100 um of wire on both sides and read 82 to 144 ps of slew at the slow corner, and only
# three nets three levels up could feed trunks.
proc driver_of {net} {
  return [[$net getFirstOutput] getInst]
}

proc up_one {net} {
  set upper [driver_of $net]
  if {[string match BUF* [[$upper getMaster] getName]]} {
    return [[$upper findITerm A] getNet]
  }
  return $net
}

proc feeds {net} {
  lassign [clock_loads $net 0] registers
  set found [dict create]
  foreach {register parity} $registers {
    if {$parity != 0} {
      continue
    }
    set feed [up_one [[[driver_of [$register getNet]] findITerm A] getNet]]
    dict set found [$feed getName] $feed
  }
  return [dict values $found]
}

proc place_buffer {block master name input x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc pin_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# rows of macros of one kind by their south edge, with the clock net each hung on
set rows [dict create]
set row_net [dict create]
foreach {iterm net} $macro_pins {
  set inst [$iterm getInst]
  set row [list [[$inst getMaster] getName] [lindex [$inst getLocation] 1]]
  dict lappend rows $row $iterm
  dict set row_net $row $net
}

# the driver of each feed takes the root's cell for the extra trunk wire; with a BUFx12 a 30 um trunk
# wire left 75.4 ps of slew on the feed at the slow corner
set root_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set macro_buffer [$db findMaster [lindex $clock_buffers end]]
set trunk_count 0
set macro_count 0
set feed_count [dict create]
dict for {row iterms} $rows {
  set net [dict get $row_net $row]
  lassign [pin_centre $iterms] centre_x centre_y

  # Each trunk has a feed of its own. Two trunk wires of 93 and 130 um on one feed gave 102 ps of slew at
  # the slow corner on that net.
  set best ""
  foreach feed [feeds $net] {
    if {[dict exists $feed_count [$feed getName]]} {
      continue
    }
    lassign [[driver_of $feed] getLocation] feed_x feed_y
    set distance [expr {abs($feed_x - $centre_x) + abs($feed_y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no feed left for the macro row $row"
  }
  dict incr feed_count [$best getName]
  set feed_driver [driver_of $best]
  if {[[$feed_driver getMaster] getName] ne [$root_buffer getName]} {
    $feed_driver swapMaster $root_buffer
  }
  set trunk [place_buffer $block $macro_buffer clkbuf_macro_trunk_[incr trunk_count] $best $centre_x $centre_y]
  puts [format "clock tree: %s row at %.2f um, %d clock pins, trunk fed from %s, %.1f um away" \
    [lindex $row 0] [expr {[lindex $row 1] / double($dbu)}] [llength $iterms] [$best getName] \
    [expr {$best_distance / double($dbu)}]]

  # a buffer beside the clock pins of each macro
  set pins_of [dict create]
  foreach iterm $iterms {
    dict lappend pins_of [[$iterm getInst] getName] $iterm
  }
  dict for {macro pins} $pins_of {
    lassign [pin_centre $pins] pin_x pin_y
    set branch [place_buffer $block $macro_buffer clkbuf_macro_[incr macro_count] $trunk $pin_x $pin_y]
    foreach iterm $pins {
      $iterm connect $branch
    }
  }
}
detailed_placement

# port budgets follow the tree; the SDC takes its reference pins from the clock arrivals when it is
# read, so it comes after the estimate
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)

set reports $::env(BUILD)/reports
file mkdir $reports
report_cts -out_file $reports/8_cts_tree.txt
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners
repair_design_with_scan_enable $::env(FUNC_SDC)
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect

write_db $::env(BUILD)/8_cts.odb
write_def $::env(BUILD)/8_cts.def

# reports
estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_latency
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/8_cts_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/8_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/8_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_cts_electrical.txt
