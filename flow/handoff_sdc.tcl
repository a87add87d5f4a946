read_db $::env(HANDOFF_DB)
source flow/settings.tcl

# parasitics ahead of the SDC, since the port budgets take their reference pins from the clock arrivals
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

write_sdc -digits 4 $::env(HANDOFF_SDC)

# worst slacks and gaps in the constraints, which the written SDC must give again
set stream [open $::env(HANDOFF_SUMMARY) w]
foreach corner $::env(CORNERS) {
  puts $stream [format "%s setup %.2f hold %.2f" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
close $stream
check_setup >> $::env(HANDOFF_SUMMARY)
