read_db $::env(HANDOFF_DB)
source flow/settings.tcl

read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach procedure {at_mean_arrival mean_clock_arrival} {
  if {[info commands $procedure] ne ""} {
    error "$::env(HANDOFF_SDC) brings in the sign-off procedure $procedure"
  }
}

set stream [open $::env(HANDOFF_SUMMARY) w]
foreach corner $::env(CORNERS) {
  puts $stream [format "%s setup %.2f hold %.2f" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
close $stream
check_setup >> $::env(HANDOFF_SUMMARY)
