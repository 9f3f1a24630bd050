source $::env(PROJECT_DIR)/flow/common/setup.tcl
set clock_tree_built 1
load_stage 5_3_route_repair {}
set_propagated_clock [all_clocks]

set picture_width 500
source $project_dir/flow/common/final.tcl
