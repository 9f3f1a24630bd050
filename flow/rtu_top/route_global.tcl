source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/rtu_top/setup.tcl
load_stage 3_3_place $top_macros

# GLOBAL ROUTE
# Signals may use M7 alone over the tiles, since the tiles' views block M1 to M6.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build_dir/4_1_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 4_1_route

save_stage 4_1_route

# PICTURE
# Cell density, with the supply and signal wires hidden so that the picture stays small.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {{Heat Maps/Placement Density} true} $build_dir/4_1_route.png
