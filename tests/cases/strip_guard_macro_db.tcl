foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(STRIP_GUARD_DEF)
source $::env(PLATFORM)/openRoad/make_tracks.tcl
write_db $::env(STRIP_BASE)/10_eco.odb
