source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/scan.tcl
source $project_dir/flow/rtu_top/setup.tcl
load_stage 2_3_pdn $top_macros

swap_scan_flops
global_connect

save_stage 2_4_scan
