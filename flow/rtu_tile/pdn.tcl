source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 2_2_pins {}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the tile's supply pins, which the top reaches from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 offset puts the ground strap's centre on an M3 track. The 0.09 um M3 pad of each M2 to M5 stack is centred
# on its strap, and at an offset of 0.3 it sat 3 nm east of a track, 15 nm from the next track's wires against a
# spacing of 18 nm. The router used that track past the pads under the north pins and left two spacing violations.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.297
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_pdn
