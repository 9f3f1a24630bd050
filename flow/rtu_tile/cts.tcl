source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/vt.tcl
load_stage 3_3_place {}
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# CLOCK TREE
# The platform's clock wire model has 51 ohm/um, nearly three times M5's, which would make the tree
# builder stack buffers. The tree is routed on M4 to M6, so it is estimated as M5.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets

# PORT BUDGETS
# The constraints are read again with the tree in place, so that the spine budgets count from the registers'
# mean clock arrival.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTERS ON THE MEAN
# Measured on this tree by the latest arrival at SS, the registers' mean was 327.1 ps, the earliest 5% lay 15 to 72 ps
# before it (254.9 to 311.6 ps), and the latest register at 348.8 ps. Every register is brought within 30 ps of the mean
# clock arrival, then the registers on the spine ports within 15 ps, and the constraints are read again, since the
# port budgets count from the mean.
source $project_dir/flow/common/port_clock.tcl
file delete $build_dir/4_1_cts.port_clock.rpt
balance_registers [clocked_register_names] 30 40 BUFx2_ASAP7_75t_L $build_dir/4_1_cts.port_clock.rpt registers
balance_registers [port_register_pins] 15 40 BUFx2_ASAP7_75t_L $build_dir/4_1_cts.port_clock.rpt "port registers"
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ELECTRICAL AND TIMING REPAIR
# Hold is repaired with 8 ps in hand, since timed flat inside the top it reads up to 6 ps worse.
repair_design -verbose
repair_timing -setup -verbose -repair_tns 100
repair_timing -hold -verbose -hold_margin 8

# VT SHARE
limit_slvt 0.24 50

# LEGALISATION
# Legalising the hold buffers moves their neighbours, so setup is repaired once more and legalised again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -verbose -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts

# CLOCK REPORT
set report [open $build_dir/4_1_cts.rpt a]
foreach corner {slow fast} {
    puts $report [format "mean clock arrival at the registers, %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $report
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $build_dir/4_1_cts.rpt
}
report_clock_skew -setup -scenes slow -digits 1 >> $build_dir/4_1_cts.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $build_dir/4_1_cts.rpt
report_cell_usage -verbose -file $build_dir/4_1_cts.cells.rpt
