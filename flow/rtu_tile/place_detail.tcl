source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/vt.tcl
load_stage 3_2_repair {}
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# VT SHARE
# Repair favours SLVT. Cells with 80 ps of slack or more go back to LVT until SLVT is at most 24% of the cells,
# which keeps a point in hand against the specification's 25%.
estimate_parasitics -placement
limit_slvt 0.24 80

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 3_3_place
report_cell_usage -verbose -file $build_dir/3_3_place.cells.rpt

save_stage 3_3_place

# PICTURE
# Cell density, with the supply and signal wires hidden so that the picture stays small.
save_image -width 500 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {{Heat Maps/Placement Density} true} $build_dir/3_3_place.png
