source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/rtu_top/setup.tcl
load_stage 5_4_route_eco $top_macros

# The constraints are read again once the wires are estimated, so that the port budgets count from the register
# nearest the mean clock arrival with its wires, as in the global route stage.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# KEPT CELLS
# The fill stage's global_connect skips cells marked do not touch (ODB-0383), which the port hold buffers are from
# the global route on, so their supply pins would stay unconnected. Nothing is resized from here on.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}

set picture_width 1000
source $project_dir/flow/common/final.tcl
