source $::env(PROJECT_DIR)/flow/common/setup.tcl
read_views {}
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# CORE SIZE
# The core is sized for 58% utilization of the cells as they will be after the scan swap, and snapped to eight rows
# both ways so that mirrored copies stay on the top's rows and straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(.+)$} $name -> edge drive flavour]} {
        set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization 0.58
set grid 2.16
set side [expr {ceil(sqrt($cell_area / $utilization) / $grid) * $grid}]
set margin 1.08
set die_side [expr {$side + 2 * $margin}]
puts [format "floorplan: %d cells, %d flops, %.0f um2 with scan flops, core %.2f um square, die %.2f um" \
    [llength [$block getInsts]] $flops $cell_area $side $die_side]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $platform_dir/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
