# The timer has the database session's thread command in its own namespace only.
interp alias {} set_thread_count {} ::sta::set_thread_count
source $::env(PROJECT_DIR)/flow/common/setup.tcl
set mode $::env(SIGNOFF_MODE)
set corners {slow typical fast}

# LIBRARIES AND NETLIST
# The SRAMs have one typical view, which is read again for every corner.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [kit_libraries [dict get {slow SS typical TT fast FF} $corner]] {
        read_liberty -corner $corner $lib
    }
    if {$design eq "rtu_top"} {
        read_liberty -corner $corner $build_dir/../rtu_tile/rtu_tile_$corner.lib
        foreach sram {fakeram_256x128 fakeram7_128x64 fakeram_256x64} {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$sram.lib
        }
    }
}
read_verilog $build_dir/$design.v
link_design $design

# PARASITICS
# ASAP7 has one set of extraction rules, so the one SPEF serves every corner.
read_spef $build_dir/$design.spef

# CONSTRAINTS
# As sign-off reads them for the mode, drivers included, with the tree built. The port budgets then name the
# register nearest the mean clock arrival at all three corners as their reference pin.
# The timer has no utl::error, so the check's stop on an unmatched name comes back here as an error.
set clock_tree_built 1
if {[catch read_constraints message]} {
    puts "Error: the constraints name objects that do not exist ($message)"
    exit 1
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build_dir/${design}_$mode.sdc

# READ BACK
set period [get_property [get_clocks clk] period]
puts "sdc: $mode, clk period [format %.0f $period] ps, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
