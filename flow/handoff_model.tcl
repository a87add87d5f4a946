read_db $::env(HANDOFF_DB)
source flow/settings.tcl
set corner $::env(CORNERS)

read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(HANDOFF_LIBERTY)
