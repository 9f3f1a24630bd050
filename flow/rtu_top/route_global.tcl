source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/vt.tcl
source $project_dir/flow/rtu_top/setup.tcl
source $project_dir/flow/rtu_top/clock_taps.tcl
source $project_dir/flow/rtu_top/port_registers.tcl
load_stage 4_1_cts $top_macros
set_dont_use $dont_use_cells
keep_port_hold
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals may use M7 alone over the tiles, since the tiles' views block M1 to M6.
set_routing_layers -signal M2-M7 -clock M4-M7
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
pin_access
global_route -congestion_report_file $build_dir/5_1_route_global.congestion.rpt -verbose {*}$congestion_options
estimate_parasitics -global_routing

# TAPS ON THE ROUTED CLOCK
# The tree was balanced on an M5 estimate of its wires. Routed, the west end's clock wires were slower and its
# registers up to 193 ps late (top_route_6), so each root's delay buffers are set again from the global route's
# arrivals, with the input port registers' offset of the tree stage.
set offsets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_*_port [$inst getName]]} {
        dict set offsets [$inst getName] {slow 35.0 fast 22.0}
    }
}
set means [tap_means]
report_tap_means $means $build_dir/5_1_route_global.clock.rpt "global route"
global_route -start_incremental
set changed [trim_taps $means $offsets]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_route_global.taps.rpt -verbose
# Edits made outside the resizer leave their nets marked stale, which only a placement estimate clears, and the
# resizer then stops with EST-0104. The global route's estimate follows.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_tap_means [tap_means] $build_dir/5_1_route_global.clock.rpt "taps trimmed ($changed buffers)"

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
repair_design -verbose
repair_timing -setup -verbose -repair_tns 20 -max_iterations 300
# The hold buffers HB1xp67 to HB4xp67 are freed for hold repair, as after the tree.
set hold_buffers [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_buffers
repair_port_hold [input_port_registers] 5.0 3 global_routing
keep_port_hold
set_opt_config -disable_buffer_pruning true
# Repair is bounded, because a register whose hold and setup meet holds it at one slack for ever (top_route_4).
if {[catch {repair_timing -hold -verbose -hold_margin 5 -max_buffer_percent 10 -max_iterations 400} message]} {
    utl::warn FLW 35 "hold repair stopped: $message"
}
reset_opt_config -disable_buffer_pruning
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
