read_db $::env(HANDOFF_DB)
source flow/settings.tcl

# abstract: every layer that the block uses is blocked over the whole outline
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# netlist without fill and tap cells, which carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# parasitics; the wire settings give the vias the kit's resistances, as sign-off does
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
