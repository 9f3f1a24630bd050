# The timer has the database session's thread command in its own namespace only.
interp alias {} set_thread_count {} ::sta::set_thread_count
source $::env(PROJECT_DIR)/flow/common/setup.tcl
set corner $::env(CORNERS)
set view_source $::env(VIEW_SOURCE)

# LIBRARIES AND NETLIST
foreach lib [kit_libraries [dict get {slow SS typical TT fast FF} $corner]] {
    read_liberty $lib
}
foreach lib $macro_libraries {
    read_liberty $lib
}
read_verilog $build_dir/$view_source.v
link_design $design

# CONSTRAINTS
# The views are read without drivers, since write_timing_model counts the clock port's driver into every arc.
set rtu_timing_view 1
set clock_tree_built 1
read_sdc $project_dir/constraints/$design.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The routed level is read here from its Verilog netlist, whose escaped names hold the '/' of the flat hierarchy.
# A session on the database matches none of them to the SPEF, whatever the divider.
read_spef $build_dir/$view_source.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# Drivers whose net has no load (the tree's dummy loads, unused outputs, unread inputs) have no wire and need no
# parasitics. A top-level port has the name of its net.
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        lappend missing $name
        continue
    }
    # A pin on no net comes back as the handle NULL, which the timer's other commands would look up by name.
    if {$net eq "" || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $ports]} {
        lappend missing $name
    }
}
puts "parasitics: [llength $missing] drivers with loads have no parasitics"
if {[llength $missing] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    puts "Error: the SPEF leaves drivers without parasitics: [lrange $missing 0 9]"
    exit 1
}

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib

# VIEW CHECK
source $project_dir/flow/common/view_checks.tcl
set scan_ports [lmap port [get_ports {scan_en scan_in*}] {get_full_name $port}]
if {![check_view_scan_inputs $build_dir/${design}_$corner.lib $scan_ports]} {
    exit 1
}
