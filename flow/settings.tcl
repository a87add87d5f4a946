# libraries of the slow corner; the layout reads its own LEF unless a database is loaded
if {[ord::db_has_tech] == 0} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach library $::env(SLOW_LIBERTY) {
  read_liberty $library
}
set_dont_use $::env(LAYOUT_DONT_USE)

# wire values of the kit; it gives M8 and M9 no resistance, which stops the drop analysis, so they take
# the values of the kit's extraction rules
source $::env(PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
