source $::env(PROJECT_DIR)/flow/common/setup.tcl
set clock_tree_built 1
load_stage 5_2_route {}
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
source $project_dir/flow/common/route_repair.tcl
