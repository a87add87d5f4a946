# the layout reads its own LEF unless a database is loaded
if {[ord::db_has_tech] == 0} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

# the slow corner alone up to placement, then the slow and fast corners
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIBERTY) {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library $::env(SLOW_LIBERTY) {
    read_liberty $library
  }
}
set_dont_use $::env(LAYOUT_DONT_USE)

# wire values of the kit; it gives M8 and M9 no resistance, which stops the drop analysis, so they take
# the values of the kit's extraction rules
source $::env(PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clock trunks route on M4 to M7, so their wires are estimated on M5 (19 ohm/um) in place of the
# kit's clock default of 51 ohm/um
set_wire_rc -clock -layer M5

# design repair with scan_en free: it is constant in every mode, so the repair would leave its buffer
# tree alone, while sign-off holds those nets to the library's slew limit (44 scan enable pins at
# 407 ps against 320 in the first routed layout); the SDC is read again afterwards. test_mode stays
# under case analysis, since freeing it makes the scan_clk wire to the clock muxes a data path that
# the repair rebuffers with small cells.
proc repair_design_with_scan_enable {sdc} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  read_sdc $sdc
}
