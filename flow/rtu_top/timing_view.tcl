set corner $::env(CORNERS)
set tile_dir $::env(BUILD_DIR)/../rtu_tile
set macro_libraries [list $tile_dir/rtu_tile_$corner.lib]
foreach sram {fakeram_256x128 fakeram7_128x64 fakeram_256x64} {
    lappend macro_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram.lib
}
source $::env(PROJECT_DIR)/flow/common/timing_view.tcl
