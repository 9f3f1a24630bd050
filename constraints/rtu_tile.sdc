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

# SCAN ENABLE
# Held low in functional mode, so that capture paths are timed through the scan flops' D pins and the clock gates.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Held high in shift mode, so that the chains are timed through SI and every clock gate is open.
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
# For the same reason the shift paths into SI and out of the chains' ends are timed for hold alone in the flow.
# Sign-off times their setup in shift mode, at 10 ns.
if {$flow_exceptions} {
    set scan_data_pins [get_pins -quiet -hierarchical */SI]
    if {[llength $scan_data_pins]} {
        set_false_path -setup -to $scan_data_pins
        set_false_path -setup -to [get_ports scan_out*]
    }
}

# DRIVERS AND LOADS
# The timing views are written without drivers, because write_timing_model would count the clock port's driver into
# every arc of the model.
if {![info exists ::rtu_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# SPINE INTERFACE
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_inputs [get_ports {node_* cmd_* req_credit msg_credit rst_n}]
set spine_outputs [get_ports {req_valid req_slot req_gen req_node msg_valid msg_kind msg_slot msg_gen msg_data busy}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 4000 [concat $spine_inputs $scan_inputs]
    set_input_delay {*}$outside -min 0 [concat $spine_inputs $scan_inputs]
    set_output_delay {*}$outside -max 4000 [concat $spine_outputs $scan_outputs]
    set_output_delay {*}$outside -min 0 [concat $spine_outputs $scan_outputs]
} else {
    set_input_delay {*}$outside -max 550 $spine_inputs
    set_input_delay {*}$outside -min 0 $spine_inputs
    set_output_delay {*}$outside -max 550 $spine_outputs
    set_output_delay {*}$outside -min 0 $spine_outputs

    # SCAN PORTS
    set_input_delay {*}$outside -max 400 $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max 400 $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
}
