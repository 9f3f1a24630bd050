# FILL
# Plain fillers only. Decap cells carry M1 shapes of their own, which can break spacing to wires that are
# already routed. Each threshold flavour has its own fillers, because a gap is filled with the implant of the cells
# beside it.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# NAMES
# The database keeps the flops' synthesis names for sign-off. The netlist and SPEF below, which the timing views
# read, take clean names for them as well.
source $project_dir/flow/common/names.tcl
free_port_names
free_instance_names 1
free_net_names

# DATABASE AND HAND-OFF FILES
# Written ahead of extraction, which drops the router's patches from the database.
save_stage 6_final
write_def $build_dir/6_final.def
free_instance_names
free_net_names
# Fill and taps, which have only supply pins, are left out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach pin [$master getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {!$signal_pins} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# EXTRACTION
# The kit has one set of extraction rules. The SPEF is for the timer, which reads it with the Verilog netlist (the
# timing views and flat timing). This session on the database cannot match the flat names that hold '/' to it, so
# the report below times the routed level with placement estimates, and sign-off's extraction is the measure.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
# The writer gives '/' as the divider, but the names of the flat netlist hold '/' (box_tester/...), so the timer
# would split them into a hierarchy that does not exist and drop their parasitics (STA-1650). No name holds '|'.
exec sed -i {1,20s@^\*DIVIDER /$@*DIVIDER |@} $build_dir/6_final.spef
estimate_parasitics -placement
report_stage 6_final

# CLOCK REPORT
set report [open $build_dir/6_final.rpt a]
foreach corner {slow fast} {
    puts $report [format "mean clock arrival at the registers, %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $report
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $build_dir/6_final.rpt
}
report_clock_skew -setup -scenes slow -digits 1 >> $build_dir/6_final.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $build_dir/6_final.rpt
report_cell_usage -verbose -file $build_dir/6_final.cells.rpt

# PICTURE
save_image -width $picture_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/6_final.png
