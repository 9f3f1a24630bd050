# The tile's views come from its routed and extracted database. The SRAMs have one typical view, read at both
# corners.
set top_macros [list \
    [list $build_dir/../rtu_tile/rtu_tile.lef $build_dir/../rtu_tile/rtu_tile_slow.lib $build_dir/../rtu_tile/rtu_tile_fast.lib]]
foreach sram {fakeram_256x128 fakeram7_128x64 fakeram_256x64} {
    lappend top_macros [list $platform_dir/lef/$sram.lef $platform_dir/lib/NLDM/$sram.lib $platform_dir/lib/NLDM/$sram.lib]
}

# FLOORPLAN SIZES
# Two rows of six tiles around the spine, the node buffer at the west end and the ray-state and spill SRAMs at the
# east end. The plan's floorplan section derives each figure.
set channel 4.32
set spine 86.4
set east_end 79.92
set margin 1.08
set sram_pin_clearance 10.8
set register_channel 19.44
set bank_gap 6.48
set east_gap 8.64
