source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 2_1_floorplan {}

# SPINE EDGE
# Every pin is on the north edge, which faces the spine. The groups follow the spine's buses from west to east:
# commands, node word, clock and control, then the request and message outputs.
set die [[ord::get_db_block] getDieArea]
set width [expr {[ord::dbu_to_microns [$die xMax]]}]
proc edge_span {width from to} {
    return [format "top:%.2f-%.2f" [expr {$from * $width}] [expr {$to * $width}]]
}
set_io_pin_constraint -region [edge_span $width 0.02 0.22] \
    -pin_names [get_ports {cmd_valid cmd_kind* cmd_slot* cmd_gen cmd_data*}]
set_io_pin_constraint -region [edge_span $width 0.24 0.70] \
    -pin_names [get_ports {node_valid node_slot* node_gen node_data*}]
set_io_pin_constraint -region [edge_span $width 0.71 0.79] \
    -pin_names [get_ports {clk rst_n busy req_credit msg_credit scan_en scan_in* scan_out*}]
set_io_pin_constraint -region [edge_span $width 0.80 0.98] \
    -pin_names [get_ports {req_valid req_slot* req_gen req_node* msg_valid msg_kind* msg_slot* msg_gen msg_data*}]
place_pins -hor_layers M4 -ver_layers {M3 M5}

save_stage 2_2_pins
