# The route repair a third time, on the route ECO's result, with the clock left as it is. The resizer buffers a net
# by its Steiner estimate, and the long spine nets with slew misses carry 1.7 to 1.8 times the capacitance that the
# estimate gives their bounding box once routed (net39304: 83.2 fF on 281 um, net46271: 44.0 fF on 143 um), so
# repair_design found 344 misses in the route ECO of top_route_11 and buffered 13 nets. Here its estimate takes the
# signal wires 1.75 times as resistive and capacitive per um, which puts repeaters on those nets, and the other steps
# keep the platform's values.
set ::env(REPAIR_SOURCE) 5_4_route_eco
set ::env(REPAIR_STAGE) 5_5_route_slew
set ::env(REPAIR_CLOCK) 0

rename repair_design repair_design_on_estimate
proc repair_design {args} {
    set_wire_rc -signal -resistance [expr {1.75 * 3.23151e-02}] -capacitance [expr {1.75 * 1.73323e-01}]
    repair_design_on_estimate {*}$args
    set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.73323e-01
}

source $::env(PROJECT_DIR)/flow/rtu_top/route_repair.tcl
