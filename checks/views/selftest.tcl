source $::env(PROJECT_DIR)/flow/common/view_checks.tcl
set work $::env(WORK_DIR)

foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF}_RVT_SS*] {
    read_liberty $lib
}
read_verilog $::env(PROJECT_DIR)/checks/views/two_flops.v
link_design two_flops
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 100 [get_ports {scan_en scan_in* data_in}]
set scan_ports [lmap port [get_ports {scan_en scan_in*}] {get_full_name $port}]

# GOOD VIEW
write_timing_model -library_name two_flops $work/good.lib
set good [check_view_scan_inputs $work/good.lib $scan_ports]

# BAD VIEWS
# The flow mode's setup exceptions, as the views carried them before, and a port that the view lacks.
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to [get_pins */SI]
set_false_path -setup -to [get_ports scan_out]
write_timing_model -library_name two_flops $work/bad.lib
set bad [check_view_scan_inputs $work/bad.lib $scan_ports]
set absent [check_view_scan_inputs $work/good.lib [concat $scan_ports {scan_in[2]}]]

if {$good && !$bad && !$absent} {
    puts "view check self-test: passes the good view, fails both bad ones"
    exit 0
}
puts "Error: view check self-test: good $good, bad $bad, absent port $absent"
exit 1
