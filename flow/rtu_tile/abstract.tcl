source $::env(PROJECT_DIR)/flow/common/setup.tcl

# The views are read without drivers, since write_timing_model counts the clock port's driver into every arc.
set rtu_timing_view 1
load_stage 3_3_place {}
estimate_parasitics -placement

set corner $::env(CORNERS)
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
