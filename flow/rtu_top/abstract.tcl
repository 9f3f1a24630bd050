source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/rtu_top/setup.tcl

# The views are read without drivers, since write_timing_model counts the clock port's driver into every arc.
set rtu_timing_view 1
set view_source $::env(VIEW_SOURCE)
set clock_tree_built [expr {![string match {[123]_*} $view_source]}]
# A routed top's view at TT comes from the timer alone (timing_view.tcl), and a database session reads the slow and
# fast corners only, so this one has nothing to write.
if {$::env(CORNERS) eq "typical" && [file exists $build_dir/$view_source.spef]} {
    exit 0
}
load_stage $view_source $top_macros

source $project_dir/flow/common/abstract.tcl
