source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/rtu_top/setup.tcl
load_stage 2_2_macros $top_macros

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# Rails on M1 and M2 and straps on M5 and M6 for the top's own cells, then an M7 layer that also crosses the tiles,
# and the M8 and M9 mesh that takes the bumps. M9 straps of each net are 50 um apart, as the bumps are. M8 carries no
# signals and its straps are 5.4 um apart, because the nearest VDD M9 straps stand 32 to 38 um in from the east and
# west die edges, and the cells and SRAMs there are fed sideways on M8.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 offset puts the first strap's centre on an M3 track. Each M2 to M5 via stack leaves a 90 nm M3 pad centred
# on its strap, and at an offset of 0.3 the pad stood 3 nm off the track, 15 nm from wires on the next one against a
# spacing of 18 nm, where the router left two violations (top_route_6).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.297
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the cut spacing rule, and the one between M8 and M9 the wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' M6 straps are their supply pins, joined from the M7 straps that cross them.
define_pdn_grid -name tiles -macro -cells rtu_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.08

# SRAMS
# The SRAMs' supply pins are M4 bars, joined from M5 straps that run over each SRAM's full height. The halo is on the
# west and east sides only, because the SRAMs of a group stand one track apart above and below, and a halo there
# stops the straps short of the bars along the near edge.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -halo {2.16 0 2.16 0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35 -extend_to_boundary
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# The four ray-state SRAMs draw about 23 mA from one column, so their straps are twice as dense.
define_pdn_grid -name ray_state_srams -macro -cells fakeram7_128x64 -halo {2.16 0 2.16 0}
add_pdn_stripe -grid ray_state_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35 -extend_to_boundary
add_pdn_connect -grid ray_state_srams -layers {M4 M5}
add_pdn_connect -grid ray_state_srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_pdn
