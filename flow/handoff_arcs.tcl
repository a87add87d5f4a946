read_db $::env(HANDOFF_DB)
source flow/settings.tcl

read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# the 20 worst paths through each port, by edge at the port, for the comparison with the timing model
set folder $::env(HANDOFF_ARCS)
file mkdir $folder
foreach name $::env(HANDOFF_ARC_PORTS) {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set side from
  } else {
    set side to
  }
  foreach delay {max min} {
    foreach edge {rise fall} {
      report_checks -${edge}_$side $port -path_delay $delay -group_path_count 20 -endpoint_path_count 20 \
        -format json > $folder/$name.$delay.$edge.json
    }
  }
}
