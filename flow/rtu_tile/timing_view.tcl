set macro_libraries {}
source $::env(PROJECT_DIR)/flow/common/timing_view.tcl
