source flow/settings.tcl
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(TOP)
read_sdc $::env(FUNC_SDC)

# outline settings
set floorplan [dict create]
set stream [open flow/floorplan.toml]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\w+)\s*=\s*([-0-9.]+)\s*(#.*)?$} $line -> key value]} {
    dict set floorplan $key $value
  }
}
close $stream
set halo [dict get $floorplan halo]

# areas of the netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set blocked_area 0.0
set regfiles 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    if {[$master getName] eq "fakeregfile_128x64"} {
      incr regfiles
      set regfile_width $width
      set regfile_height $height
    } else {
      set blocked_area [expr {$blocked_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    }
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# back-to-back pairs of register files share one halo ring
set pairs [expr {$regfiles / 2}]
set blocked_area [expr {$blocked_area + $pairs * (2 * $regfile_width + 2 * $halo) * ($regfile_height + 2 * $halo)}]

set placed_area [expr {$cell_area * [dict get $floorplan growth]}]
set core_area [expr {$placed_area / [dict get $floorplan utilization] + $blocked_area}]
set aspect [dict get $floorplan aspect]
set site_width 0.054
set row_height 0.27
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
set margin [dict get $floorplan core_margin]

# a later grade of the same block keeps the die of its first release
if {[info exists ::env(FLOORPLAN_DIE)] && $::env(FLOORPLAN_DIE) ne ""} {
  lassign $::env(FLOORPLAN_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}
puts [format "floorplan: cells %.1f um2, placed estimate %.1f um2, macros %.1f um2, macros and halos %.1f um2" \
  $cell_area $placed_area $macro_area $blocked_area]
puts [format "floorplan: core %.3f x %.3f um" $core_width $core_height]

# die and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

write_db $::env(BUILD)/2_floorplan.odb
write_def $::env(BUILD)/2_floorplan.def
