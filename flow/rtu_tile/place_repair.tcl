source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 3_1_global {}
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# ELECTRICAL AND SETUP REPAIR
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -verbose -repair_tns 100
report_stage 3_2_repair

save_stage 3_2_repair
