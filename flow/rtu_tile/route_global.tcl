source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/vt.tcl
set clock_tree_built 1
load_stage 4_1_cts {}
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# The stock 25% set aside on every layer overflowed by a few tracks in the band of input pins and registers along
# the north edge, while M4 to M6 stayed three quarters empty. With 15% on M2 and 10% above, global route used M2
# and M3 to 45% and M5 and M6 to 10% and 5%, and the detailed router's first pass left 19,657 to 31,728 violations
# (tile_route_1). M2 and M3 now keep the stock reserve and more, which moves wires up to the emptier layers.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M6 0.10

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $build_dir/5_1_route_global.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_route_global.before_repair

# TIMING REPAIR
# Setup is repaired to 20 ps in hand. The first route lost another 19 ps to detours from the global route's estimate
# (-10.1 ps here, -29.4 ps at sign-off, tile_route_2 and tile_signoff_1).
repair_design -verbose
repair_timing -setup -verbose -repair_tns 100 -setup_margin 20
repair_timing -hold -verbose -hold_margin 8
limit_slvt 0.24 50

# Cells that repair added or resized are legalised, and only their nets are routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_route_global.incremental.rpt -verbose
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_route_global
save_stage 5_1_route_global

# CLOCK REPORT
report_clock_skew -setup -scenes slow -digits 1 >> $build_dir/5_1_route_global.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $build_dir/5_1_route_global.rpt
