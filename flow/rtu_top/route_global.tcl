source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/vt.tcl
source $project_dir/flow/rtu_top/setup.tcl
source $project_dir/flow/rtu_top/clock_taps.tcl
source $project_dir/flow/rtu_top/port_registers.tcl
source $project_dir/flow/common/port_clock.tcl
source $project_dir/flow/rtu_top/route_timing.tcl
load_stage 4_1_cts $top_macros
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals may use M7 alone over the tiles, since the tiles' views block M1 to M6. The clock nets are kept to M6 and
# M7, which are a third used, since on M4 to M7 the router took them round the west end's crowded gcells and its
# registers arrived up to 180 ps after the rest of tap 0 (top_route_9).
set_routing_layers -signal M2-M7 -clock M6-M7
# The node, fill and request buses between the west end and the spine cross the inner SRAM column on M5 to M7
# alone, and the first global route after a tree overflowed there (top_route_2). Those layers keep 15%.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
# A trial route may keep what overflow is left after ALLOW_CONGESTION extra iterations. The overflow stays in the
# congestion report and the record, and the count is part of the stage's key.
set congestion_options {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) ne ""} {
    set congestion_options [list -allow_congestion -congestion_iterations $::env(ALLOW_CONGESTION)]
}
# The router's layer assignment weighs each layer's resistance. On the same tree without it, long nets stayed on M2
# to M4 (M7 was 2% used) and the route read -261.1 ps and -152,010 ps of TNS on 1,574 endpoints before repair; with
# it, -130.5 ps and -14,110.6 ps on 398, hold -8.9 ps against -45.8 ps, no overflow either way, in 21 minutes
# against 8 (top_route_10).
pin_access
global_route -congestion_report_file $build_dir/5_1_route_global.congestion.rpt -verbose -resistance_aware \
    {*}$congestion_options
estimate_parasitics -global_routing

# BRANCHES ON THE ROUTED CLOCK
# The tree was balanced on an M5 estimate of its wires. Each root is trimmed to its late registers on the global
# route's wires, the early branches get delay, and the changed nets are routed again, twice over. The targets are
# the tiles' registers, 20 ps later at SS and 12 ps at FF, and the input port registers' offset of the tree stage.
set offsets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_*_port [$inst getName]]} {
        dict set offsets [$inst getName] {slow 35.0 fast 22.0}
    }
}
set means [tap_means]
file delete $build_dir/5_1_route_global.clock.rpt
report_tap_means $means $build_dir/5_1_route_global.clock.rpt "global route"
set targets [dict create slow [expr {[dict get $means tiles slow] + 20.0}] fast [expr {[dict get $means tiles fast] + 12.0}]]
set branch_buffers 0
for {set round 0} {$round < 2} {incr round} {
    global_route -start_incremental
    set trimmed [trim_roots_late $targets $offsets 0.99]
    detailed_placement
    global_route -end_incremental
    # Edits made outside the resizer leave their nets marked stale, which only a placement estimate clears, and the
    # resizer then stops with EST-0104. The global route's estimate follows.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    global_route -start_incremental
    set delayed [delay_early_branches $targets $offsets]
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/5_1_route_global.branches.rpt -verbose
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    puts "branches: round $round, $trimmed root delay buffers changed, $delayed branch delay buffers"
    incr branch_buffers $delayed
    report_tap_means [tap_means] $build_dir/5_1_route_global.clock.rpt "branches, round $round"
}

# PORT BUDGETS
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read. Read
# with the stage, before any parasitics, it picked a register that was 47 ps after the mean at SS and 76 ps before it
# at FF once the wires were estimated, and hold and setup then met on the fill port's registers (top_route_4). So the
# stage is loaded without the tree's latencies, and the constraints are read again here. The clock is propagated
# before the wires are estimated, since the estimate leaves out the nets of an ideal clock.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
lassign [::clock_arrival::measure clk] name arrivals means
foreach {label pin} [array get ::clock_arrival::chosen] {
    set arrival [dict get $arrivals $pin]
    puts [format "port budgets from %s at %.1f ps slow, %.1f ps fast, mean %.1f ps slow, %.1f ps fast" $label \
        [expr {[dict get $arrival slow] * 1e12}] [expr {[dict get $arrival fast] * 1e12}] \
        [expr {[dict get $means slow] * 1e12}] [expr {[dict get $means fast] * 1e12}]]
}
report_stage 5_1_route_global.before_repair

# TIMING REPAIR
# The port hold cells and their input nets are given to the resizer for the setup repair, because a kept input net
# cannot be buffered, and the fill port's nets from the pin buffers to the hold cells then cost 277 ps of setup
# (top_route_8). Every hold cell that the repair resized goes back to its own cell after it, and the port hold
# rounds then replace any that it removed.
set released 0
set hold_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match port_hold_* [$inst getName]]} continue
    dict set hold_cells [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 0
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
    incr released
}
repair_design -verbose
repair_timing -setup -verbose -repair_tns 20 -max_iterations 300
set restored 0
set remaining 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match port_hold_* [$inst getName]] || ![dict exists $hold_cells [$inst getName]]} continue
    incr remaining
    set cell [dict get $hold_cells [$inst getName]]
    if {[[$inst getMaster] getName] ne $cell} {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        incr restored
    }
}
puts "port hold: $released cells released, $remaining left after setup repair, $restored of them restored to their cells"
# The hold buffers HB1xp67 to HB4xp67 are freed for hold repair, as after the tree.
set hold_buffers [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_buffers
repair_port_hold [input_fanout_registers] 5.0 3 global_routing
keep_port_hold
repair_hold_at_pins 5.0 3 hold_pin global_routing
set_dont_use $hold_buffers
limit_slvt 0.24 50

# Cells that repair added or resized are legalised, and only their nets are routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_route_global.incremental.rpt -verbose
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_route_global
save_stage 5_1_route_global

# PICTURE
# Cell density, with the supply and signal wires hidden so that the picture stays small.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {{Heat Maps/Placement Density} true} $build_dir/5_1_route_global.png
