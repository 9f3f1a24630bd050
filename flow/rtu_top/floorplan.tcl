source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/rtu_top/setup.tcl
read_views $top_macros
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# DIE SIZE
set tile [[ord::get_db] findMaster rtu_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set west_end [expr {$sram_pin_clearance + 4 * $sram_width + 2 * $register_channel + $bank_gap + $channel}]
set core_width [expr {$west_end + 6 * $tile_width + 5 * $channel + $east_end}]
set core_height [expr {2 * $tile_height + $spine}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: tile %.2f x %.2f um, west end %.2f um, die %.2f x %.2f um, spine %.2f um" \
    $tile_width $tile_height $west_end $die_width $die_height $spine]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
