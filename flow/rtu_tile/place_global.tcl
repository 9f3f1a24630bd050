source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/scan.tcl
source $project_dir/flow/common/vt.tcl
load_stage 2_4_scan {}
set_dont_use $dont_use_cells

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# SYNTHESIS BUFFERS
remove_buffers

# PIN BAND
# The 612 node and command inputs pull their registers and buffers into the band under the north edge, where the
# first route left over half of its violations (tile_route_2). A partial blockage holds the band's cell density to
# 60%. At global placement it took the cells there from 60% to 45% of the area (x 0 to 80 um, y 100 um to the
# edge), and the uniform density elsewhere from 0.73 to 0.77.
set block [ord::get_db_block]
set die [$block getDieArea]
set band [odb::dbBlockage_create $block [$die xMin] [expr {[$die yMax] - [ord::microns_to_dbu 17.0]}] [$die xMax] [$die yMax]]
$band setMaxDensity 60

# GLOBAL PLACEMENT
# The band's blockage serves the global placer alone, so it is removed before any legalisation.
global_placement -timing_driven -routability_driven -density 0.68 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $band

# SCAN CHAINS
# Four chains, each over a quarter of the flops by x, leaving and ending at the north edge.
set scan_flops [scan_flops]
stitch_scan_chains $scan_flops 4 1 BUFx2_ASAP7_75t_L

# PORT BUFFERS
buffer_ports -inputs -outputs
global_connect
estimate_parasitics -placement

# VT SHARE
# Synthesis maps about a quarter of the cells to SLVT. Those with 80 ps of slack go back to LVT here already.
limit_slvt 0.24 80
report_stage 3_1_global

# CHECKS
check_endpoints
check_macros
check_supplies

save_stage 3_1_global
