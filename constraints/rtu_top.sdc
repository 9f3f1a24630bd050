# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The flow sets neither, so it times the functional clock with scan_en
# free and repairs hold on the shift paths too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1000
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models have one typical view, which counts with twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram_256x64}]

# SCAN ENABLE
# Held low in functional mode, so that capture paths are timed through the scan flops' D pins and the clock gates.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Held high in shift mode, so that the chains are timed through SI and every tile clock gate is open.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}
# The flow leaves scan_en free so that the shift paths through SI get hold repair. Sign-off holds scan_en constant
# in both modes, so its setup to the SE pins is never timed there and would only draw repair here. The timing views
# keep it, so that the level above times scan_en and scan_in against the checks of both modes.
set flow_exceptions [expr {$mode eq "flow" && ![info exists ::rtu_timing_view]}]
if {$flow_exceptions} {
    set_false_path -setup -from [get_ports scan_en]
}
# For the same reason the shift paths into SI, into the tiles' scan_in and out of the chains' ends are timed for hold
# alone in the flow. Sign-off times their setup in shift mode, at 10 ns.
set scan_data_pins [get_pins -quiet -hierarchical */SI]
set tile_scan_pins [get_pins -quiet -hierarchical */scan_in* -filter "is_hierarchical == 0"]
if {$flow_exceptions && [llength $scan_data_pins]} {
    set_false_path -setup -to [concat $scan_data_pins $tile_scan_pins]
    set_false_path -setup -to [get_ports scan_out*]
}
# In functional mode the timer still checks setup into SI, since it ignores the SE condition of those checks. Every
# SE pin and every tile's scan_en is buffered from scan_en, which is held low here, so SI and the tiles' scan_in
# pins are never captured. Their setup is false here (proof: make check-scan-enable) and their hold stays timed.
if {$mode eq "func" && [llength $scan_data_pins]} {
    set_false_path -setup -to [concat $scan_data_pins $tile_scan_pins]
}

# DRIVERS AND LOADS
# The timing views are written without drivers, because write_timing_model would count the clock port's driver into
# every arc of the model.
if {![info exists ::rtu_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# PORT GROUPS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set north_inputs [get_ports {sched_in_valid sched_in_data* sched_out_ready rst_n}]
set north_outputs [get_ports {sched_in_ready sched_out_valid sched_out_data*}]
set west_inputs [get_ports {l1_req_ready l1_fill_valid l1_fill_tag* l1_fill_data*}]
set west_outputs [get_ports {l1_req_valid l1_req_addr* l1_req_tag*}]
set east_inputs [get_ports {tri_req_credit tri_hit_valid tri_hit_data*}]
set east_outputs [get_ports {tri_req_valid tri_req_data*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

if {$mode eq "shift"} {
    # SHIFT PORTS
    set shift_inputs [concat $north_inputs $west_inputs $east_inputs $scan_inputs]
    set shift_outputs [concat $north_outputs $west_outputs $east_outputs $scan_outputs]
    set_input_delay {*}$outside -max 4000 $shift_inputs
    set_input_delay {*}$outside -min 0 $shift_inputs
    set_output_delay {*}$outside -max 4000 $shift_outputs
    set_output_delay {*}$outside -min 0 $shift_outputs
} else {
    # SCHEDULER, NORTH EDGE
    set_input_delay {*}$outside -max 450 $north_inputs
    set_input_delay {*}$outside -min 0 $north_inputs
    set_output_delay {*}$outside -max 450 $north_outputs
    set_output_delay {*}$outside -min 0 $north_outputs

    # L1, WEST EDGE
    set_input_delay {*}$outside -max 500 $west_inputs
    set_input_delay {*}$outside -min 0 $west_inputs
    set_output_delay {*}$outside -max 500 $west_outputs
    set_output_delay {*}$outside -min 0 $west_outputs

    # TRIANGLE UNIT, EAST EDGE
    set_input_delay {*}$outside -max 400 $east_inputs
    set_input_delay {*}$outside -min 0 $east_inputs
    set_output_delay {*}$outside -max 400 $east_outputs
    set_output_delay {*}$outside -min 0 $east_outputs

    # SCAN PORTS, SOUTH EDGE
    set_input_delay {*}$outside -max 400 $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max 400 $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
}
