source flow/settings.tcl
read_def $::env(BUILD)/4_pins.def
set_routing_layers -signal M2-M7

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# no rows under the macros and their halos
cut_rows -halo_width_x 2 -halo_width_y 2

# core grid: rails on M1 and M2, straps on M5 and M6, then M8 and M9 with the block's pins on M9;
# narrow M7 straps under every other M9 strap join the two horizontal layers M6 and M8. M8 and M9
# carry no signals, so they are wide and at half the M7 pitch, which halves the lateral runs on
# M7 and M8 to the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 21.6 -offset 4.528
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# cut pitches wider than the defaults keep the V6 and V8 cut spacing of the rule deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: M5 straps over each macro take its M4 supply bars up to the core grid. The grid's halo is
# kept under the 2 um row halo, or the core straps stop short of the first rails above the top macros.
# Each register file draws about 11 mA from the middle of its bars. With the core's M7 straps 21.6 um
# apart, that current ran up to 12 um along the narrow M6 straps and dropped 15 mV there, so every
# macro has its own M7 straps, joined to the core's M6 below and M8 above, and M5 at a shorter pitch.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram_256x128} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.5 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 0.8
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/5_pdn.odb
