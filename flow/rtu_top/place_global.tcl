source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/scan.tcl
source $project_dir/flow/common/vt.tcl
source $project_dir/flow/rtu_top/setup.tcl
source $project_dir/flow/rtu_top/port_registers.tcl
load_stage 2_4_scan $top_macros
set_dont_use $dont_use_cells

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# SYNTHESIS BUFFERS
remove_buffers

# PORT LOGIC AT THE PINS
# The miss queue's request port stage (the registers that l1_req_ready loads, which drive l1_req_valid, l1_req_addr
# and l1_req_tag, and the logic between) stands above the node buffer's north-west SRAM, beside the L1 request pins.
# The reset pipeline's first stages are left to the placer: each region's reset takes its first stage, so that stage
# must reach its region within the cycle, and set down at rst_n it put the west region's reset 860 um from the rest
# of its pipeline (-92.8 ps after the tree, top_route_10_cones).
set port_cones [fix_port_cone l1_req_ready {1.5 254.0 31.5 278.0}]
# The node base and the clear cross the die from the dispatch unit at the east end to the node buffer and the miss
# queue at the west end through one register on the way, which stands at the spine's middle.
lappend port_cones {*}[fix_midway {node_base_low_mid_q* node_base_high_mid_q* node_base_high_next_mid_q* clear_mid_q*} \
    {470.0 160.0 500.0 172.0}]

# GLOBAL PLACEMENT
# Not routability driven: the placer's estimate finds half the die overflowed, since only M7 is free over the
# tiles, and spent 23 minutes without settling. The global route judges the spine instead.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
free_port_cone $port_cones

# SCAN CHAINS
# Sixteen chains from the south edge. Each takes a sixteenth of the top's flops by x and three tile chains, in tile
# order, so that a chain stays on one stretch of the spine.
set tile_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rtu_tile"} {
        lappend tile_names [$inst getName]
    }
}
set tile_chains {}
foreach name [lsort -dictionary $tile_names] {
    for {set index 0} {$index < 4} {incr index} {
        lappend tile_chains [list [[ord::get_db_block] findInst $name] $index]
    }
}
stitch_top_chains [scan_flops] 16 $tile_chains BUFx2_ASAP7_75t_L DLLx1_ASAP7_75t_L

# SCAN OUTPUT GATES
# Each scan_out is gated by scan_en, so that it stays 0 in functional mode as the RTL's tied output does, and its
# functional path ends at the gate under case analysis.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
for {set chain 0} {$chain < 16} {incr chain} {
    set buffer [$block findInst "scan_out_buffer_$chain"]
    set chain_end [[$buffer findITerm A] getNet]
    set port_net [[$buffer findITerm Y] getNet]
    lassign [$buffer getLocation] x y
    odb::dbInst_destroy $buffer
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $port_net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# PORT BUFFERS
buffer_ports -inputs -outputs
place_port_buffers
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
