# TIMING VIEW
# A placed level is timed here from placement estimates. A routed level's view is written by the timer from its
# netlist and SPEF (timing_view.tcl), because this session cannot match the SPEF's flat names.
set corner $::env(CORNERS)
set spef $build_dir/$view_source.spef
set routed [file exists $spef]
if {!$routed} {
    estimate_parasitics -placement
    write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
    source $project_dir/flow/common/view_checks.tcl
    set scan_ports [lmap port [get_ports {scan_en scan_in*}] {get_full_name $port}]
    if {![check_view_scan_inputs $build_dir/${design}_$corner.lib $scan_ports]} {
        exit 1
    }
}

# PHYSICAL VIEW, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    file copy -force $project_dir/constraints/$design.sdc $build_dir/$design.sdc
    if {$routed} {
        file copy -force $build_dir/$view_source.v $build_dir/$design.v
        file copy -force $spef $build_dir/$design.spef
    } else {
        write_verilog -remove_cells [list $tap_cell] $build_dir/$design.v
        file delete $build_dir/$design.spef
    }
}
