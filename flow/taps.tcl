read_db $::env(BUILD)/5_pdn.odb
source flow/settings.tcl
set_routing_layers -signal M2-M7

# taps, also at both ends of every row piece, clear of the macro halos
set tap TAPCELL_ASAP7_75t_[string map {SLVT SL LVT L RVT R} [lindex $::env(VT_FLAVOURS) 0]]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x 2 -halo_width_y 2
global_connect

write_db $::env(BUILD)/6_taps.odb
write_def $::env(BUILD)/6_taps.def
