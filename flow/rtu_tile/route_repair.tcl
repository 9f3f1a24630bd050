source $::env(PROJECT_DIR)/flow/common/setup.tcl
set clock_tree_built 1
load_stage 5_2_route {}
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6

# CLOCK DELAY BUFFERS
# The tree stage gives the early registers of one leaf net a shared BUFx2 as delay, and one that drove 14 registers
# across the message queue had 63.0 ps of clock slew at TT on the routed tile, against 60 (signoff_tile_7). A delay
# buffer whose loads see over 80 ps at SS on placement estimates (about 54 ps at TT) takes a BUFx3, the other cells
# are held while it is legalised, and its nets are routed again with the router's.
estimate_parasitics -placement
set stronger [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
set changed_nets {}
set resized {}
foreach cell [get_cells -quiet clock_balance_*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$worst <= 80.0 || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} continue
    puts [format "clock delay buffer %s: %.1f ps of slew at its loads, resized to BUFx3" [$inst getName] $worst]
    $inst swapMaster $stronger
    lappend resized $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend changed_nets [[$iterm getNet] getName]
        }
    }
}
if {[llength $changed_nets]} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

source $project_dir/flow/common/route_repair.tcl
