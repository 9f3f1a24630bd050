source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/vt.tcl
source $project_dir/flow/common/extraction.tcl
source $project_dir/flow/rtu_top/setup.tcl
source $project_dir/flow/rtu_top/clock_taps.tcl
source $project_dir/flow/rtu_top/port_registers.tcl
source $project_dir/flow/common/port_clock.tcl
source $project_dir/flow/rtu_top/route_timing.tcl

# Each instance's master without its threshold flavour, since the flavours share one layout, with its place.
proc placed_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] \
            [list [regsub {_(L|R|SL)$} [[$inst getMaster] getName] ""] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        dict set nets [$net getName] [lsort [concat $pins [lmap port [$net getBTerms] {$port getName}]]]
    }
    return $nets
}

# Prints the figures that the repair is judged by, writes the worst paths to file and returns the figures.
proc report_repair {label file} {
    # A path end lives only until the next search, so each slack is read at once.
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1] 0] slack]
    set figures [dict create setup $setup hold $hold \
        setup_endpoints [sta::endpoint_violation_count max] hold_endpoints [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
    puts [format "route repair, %s: setup %.1f ps at SS, hold %.1f ps at FF, %d setup and %d hold endpoints failing,\
        %d slew and %d capacitance violations" $label {*}[dict values $figures]]
    report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $file
    report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -violators >> $file
    return $figures
}

# STAGES
# The stage repairs the detailed route. Run again on its own result with the clock left as it is, it is the route ECO
# (route_eco.tcl), which mends what the new wires of the clock branches and the repair's cells broke.
set source_stage 5_2_route
set repair_stage 5_3_route_repair
set repair_clock 1
if {[info exists ::env(REPAIR_SOURCE)]} {
    set source_stage $::env(REPAIR_SOURCE)
    set repair_stage $::env(REPAIR_STAGE)
    set repair_clock $::env(REPAIR_CLOCK)
}

# EXTRACTION
# Extraction rewrites the wires of the database that it reads, so the routed top is extracted in a session of its
# own and this one reads the SPEF.
exec env EXTRACT_STAGE=$source_stage openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    $project_dir/flow/rtu_top/extract.tcl >@ stdout 2>@ stderr

load_stage $source_stage $top_macros
set_dont_use $dont_use_cells
keep_port_hold
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# TIMING ON THE ROUTED WIRES
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read, so
# the constraints are read again once the wires are annotated.
read_extracted_spef $build_dir/$source_stage.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set before [report_repair before $build_dir/$repair_stage.before.rpt]

# ROUTER REPORT
set report [open $build_dir/$source_stage.drc.rpt]
set router_report [read $report]
close $report
dict set before router [regexp -all {violation type:} $router_report]
set violation_nets [dict create]
foreach {match name} [regexp -all -inline {net:([^ \n]+)} $router_report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 75 "net $name of the router's report is not in the database"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set violation_nets [$net getName] 1
    }
}

set cells_before [placed_cells]
set pins_before [net_pins]

# GUIDES
# Every edit from here on is made inside one incremental global route, which starts from the guides that the
# database keeps and routes the changed nets once the edits are legalised. The resizer times a net that it changes
# by its Steiner estimate and every other net by its extracted parasitics. With the global route's parasitics for
# the changed nets instead, the resizer's incremental routes drove an edge's usage below zero (GRT-0228), and a full
# global route of the routed top gave some nets a route to one of their pins only (RSZ-0074).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental
est::set_parasitics_src placement

# BRANCHES ON THE EXTRACTED CLOCK
# Neither the tree's M5 estimate nor the global route's wires give the routed clock: the sixth pass's extracted
# taps lay from 595.7 to 719.5 ps at SS against 622.5 ps at the tiles' registers (top_route_7). The roots and the
# early branches are trimmed once more from the extracted arrivals, as at global route, and the nets that change
# are routed again below.
set tap_report $build_dir/$repair_stage.clock.rpt
file delete $tap_report
set means [tap_means]
report_tap_means $means $tap_report extracted
set tap_changes 0
if {$repair_clock} {
    set offsets [dict create]
    foreach inst [$block getInsts] {
        if {[string match clock_tap_*_port [$inst getName]]} {
            dict set offsets [$inst getName] {slow 35.0 fast 22.0}
        }
    }
    set targets [dict create slow [expr {[dict get $means tiles slow] + 20.0}] \
        fast [expr {[dict get $means tiles fast] + 12.0}]]
    set tap_changes [trim_roots_late $targets $offsets 0.99]
    incr tap_changes [delay_early_branches $targets $offsets]
}

# TIE CELLS
# One tie cell gave the unused slot bit to 116 pins along 274 um of the west end, with 1.2 ns of slew at SS, which the
# resizer leaves alone (top_route_11). Every load cell of a tie net wider than 50 um gets a tie cell of its own.
set tie_cells 0
set tie_outputs {}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend tie_outputs $iterm
        }
    }
}
foreach output $tie_outputs {
    set net [$output getNet]
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < [ord::microns_to_dbu 50]} continue
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend loads [[$iterm getInst] getName] $iterm
        }
    }
    set master [[$output getInst] getMaster]
    foreach name [lrange [dict keys $loads] 1 end] {
        while {[$block findInst tie_split_$tie_cells] ne "NULL" || [$block findNet tie_split_net_$tie_cells] ne "NULL"} {
            incr tie_cells
        }
        set tie [odb::dbInst_create $block $master tie_split_$tie_cells]
        set tie_net [odb::dbNet_create $block tie_split_net_$tie_cells]
        [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
        foreach iterm [dict get $loads $name] {
            $iterm disconnect
            $iterm connect $tie_net
        }
        set pin_box [[lindex [dict get $loads $name] 0] getBBox]
        $tie setLocation [$pin_box xMin] [$pin_box yMin]
        $tie setPlacementStatus PLACED
        incr tie_cells
    }
}
puts "tie cells: $tie_cells added"

# SLEW AND CAPACITANCE
repair_design -verbose

# HOLD AT THE CAPTURE PINS
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
set hold_buffers [repair_hold_at_pins 5.0 3 eco_hold extracted]
set_dont_use $hold_cells

# SETUP
# Bounded, as at global route.
repair_timing -setup -verbose -repair_tns 20 -max_iterations 300
limit_slvt 0.24 50

# LEGALISATION
# Only new and resized cells may move, so every other placed cell is locked meanwhile.
set cells_after [placed_cells]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $cells_before $name] 0] eq [lindex [dict get $cells_after $name] 0]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Every net with a pin on a new, resized or moved cell, or whose pins changed, loses its wires, as does every net
# that the router's report names. The guides come from the incremental global route.
set changed $violation_nets
dict for {name cell} [placed_cells] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set changed $name 1
    }
}
# Pins without an access point that stopped an earlier start of the stage (REPAIR_ACCESS_PINS, see below) have their
# nets routed anew too. The router prints the database's names, escaped brackets included.
set access_pins {}
if {[info exists ::env(REPAIR_ACCESS_PINS)]} {
    set access_pins $::env(REPAIR_ACCESS_PINS)
}
foreach pin $access_pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set changed [[$iterm getNet] getName] 1
    }
}
set destroyed 0
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "route repair: [dict size $changed] nets to route, $destroyed of them with wires destroyed"
global_route -end_incremental -congestion_report_file $build_dir/$repair_stage.congestion.rpt -verbose

# DETAILED ROUTE
# A pin without an access point (DRT-1231) stops the router. A second route in this session would route the whole
# top again from its guides, so the stage starts again in a new session with the nets on those pins added, up to
# three starts, and stops when the same pins stop it again.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build_dir/$repair_stage.drc.rpt -droute_end_iter 5 -verbose 1} \
    message]
set messages [utl::teeStringEnd]
if {$failed} {
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages] {
        set pin
    }]
    set new_pins [lmap pin $pins {
        if {$pin in $access_pins} continue
        set pin
    }]
    set starts [expr {[info exists ::env(REPAIR_STARTS)] ? $::env(REPAIR_STARTS) : 1}]
    if {[llength $new_pins] && $starts < 3} {
        utl::warn FLW 81 "the repair route stopped ($message) on pins without access: $new_pins; the stage\
            starts again"
        set ::env(REPAIR_ACCESS_PINS) [concat $access_pins $new_pins]
        set ::env(REPAIR_STARTS) [expr {$starts + 1}]
        exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $project_dir/flow/rtu_top/route_repair.tcl \
            >@ stdout 2>@ stderr
        exit 0
    }
    utl::error FLW 78 "the repair route stopped ($message), pins without access: $pins"
}
set violations [detailed_route_num_drvs]
if {$violations} {
    utl::warn FLW 79 "the router left $violations violations, listed in $build_dir/$repair_stage.drc.rpt"
}
if {![design_is_routed -verbose]} {
    utl::error FLW 80 "unrouted nets after the route repair"
}
check_placement -verbose

save_stage $repair_stage

# TIMING ON THE NEW WIRES
# The database is saved, so it is extracted in this session.
set names [plain_names]
write_extracted_spef $build_dir/$repair_stage.spef
restore_names $names
read_extracted_spef $build_dir/$repair_stage.spef
read_constraints
set_propagated_clock [all_clocks]
set after [report_repair after $build_dir/$repair_stage.rpt]
report_tap_means [tap_means] $tap_report "after the repair ($tap_changes tap buffers)"
dict set after router $violations
report_failing_groups $build_dir/$repair_stage.paths.rpt

set report [open $build_dir/$repair_stage.rpt a]
puts $report "\nroute repair: $hold_buffers hold delay cells, [dict size $changed] nets routed again\n"
puts $report [format "%-36s %10s %10s" figure before after]
foreach {key label} {setup "setup WNS at SS (ps)" hold "hold WNS at FF (ps)" setup_endpoints "failing setup endpoints"
        hold_endpoints "failing hold endpoints" slew "slew violations" capacitance "capacitance violations"
        router "router violations"} {
    puts $report [format "%-36s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
}
close $report
