foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros, pins and blockages, without the power grid unless asked
set options {}
if {![info exists ::env(IMAGE_POWER)] || $::env(IMAGE_POWER) == 0} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}

# placed cells and macros alone, without wires or fill
if {[info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING) == 0} {
  foreach type {Signal Clock Reset Scan Analog} {
    lappend options -display_option [list Nets/$type false]
  }
  lappend options -display_option [list "Instances/Physical/Fill cell" false]
}
# a window of the die in um, and nets to highlight, one name a line
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  lappend options -area $::env(IMAGE_AREA)
}
if {[info exists ::env(IMAGE_HIGHLIGHT)] && $::env(IMAGE_HIGHLIGHT) ne ""} {
  set stream [open $::env(IMAGE_HIGHLIGHT)]
  foreach name [split [read $stream] "\n"] {
    if {$name ne ""} {
      select -type Net -name $name -highlight 0
    }
  }
  close $stream
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
