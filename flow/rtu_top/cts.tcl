source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/vt.tcl
source $project_dir/flow/rtu_top/setup.tcl
source $project_dir/flow/rtu_top/clock_taps.tcl
source $project_dir/flow/rtu_top/port_registers.tcl
load_stage 3_3_place $top_macros
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# The platform's clock wire estimate is for M2. The tree is routed on M6 and M7, whose resistance is a quarter of
# that. The estimate stays at M5, a little slow, and the routed stages trim the tree from their own wires.
set_wire_rc -clock -layer M5

proc place_new {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_register {master} {
    return [regexp {^(SDF|DFF|DLL|DHL)} $master]
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers that feed
# them. Their clock pins are taken off here and joined to the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin
        $pin disconnect
    }
}

# TILE CLOCK GATES AND LOCKUP LATCHES
# The lockup latches where the chains leave the tiles hold data for the tiles' registers, which the tree clocks with
# the top's. They move from the tile gates' outputs, which run a tile's insertion delay ahead, to the register tree.
set clock_net [[$block findBTerm clk] getNet]
set tile_gates {}
foreach iterm [$clock_net getITerms] {
    if {[string match ICGx4* [[[$iterm getInst] getMaster] getName]]} {
        lappend tile_gates [$iterm getInst]
    }
}
if {[llength $tile_gates] != 12} {
    utl::error FLW 30 "expected 12 tile clock gates on the clock net, found [llength $tile_gates]"
}
set lockups 0
foreach gate $tile_gates {
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$sink isOutputSignal] || ![is_register [[[$sink getInst] getMaster] getName]]} continue
        $sink disconnect
        $sink connect $clock_net
        incr lockups
    }
}
puts "tree: $lockups lockup latches moved to the register tree"

# TOP CLOCK GATES
# Synthesis gives each register enable one clock gate, with up to a few hundred registers behind it, and the depth
# of a tree behind each gate would differ with its size. Each gate is cloned instead, one clone for every cluster of
# at most 16 of its registers within 30 um (x and y spans added), and the clones join the tree as its sinks. Every
# gated register then sits exactly one gate behind a balanced leaf. Clusters of 24 spread over 80 um or more were
# clocked 60 ps after the mean.
proc clusters {pins limit span_limit} {
    set points [lmap pin $pins {list {*}[pin_center $pin] $pin}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x_span [expr {[llength $xs] ? [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] : 0}]
    set y_span [expr {[llength $ys] ? [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] : 0}]
    if {[llength $pins] <= 1 || ([llength $pins] <= $limit && $x_span + $y_span <= $span_limit)} {
        return [list $pins]
    }
    set sorted [lsort -real -index [expr {$x_span >= $y_span ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}] $limit $span_limit] \
        [clusters [lmap point [lrange $sorted $half end] {lindex $point 2}] $limit $span_limit]]
}

# Every clone has the same clock pin load, whatever its drive. ICGx1 and ICGx2 left a quarter of the clock pins over
# the 60 ps slew limit at TT once routed (top_route_5).
proc gate_master {loads} {
    return [expr {$loads <= 8 ? "ICGx4_ASAP7_75t_R" : "ICGx5_ASAP7_75t_R"}]
}

set top_gates {}
foreach inst [$block getInsts] {
    if {[string match ICGx1* [[$inst getMaster] getName]]} {
        lappend top_gates $inst
    }
}
set clones 0
set gated_registers 0
foreach gate $top_gates {
    set gated [[$gate findITerm GCLK] getNet]
    set pins {}
    if {$gated ne "NULL"} {
        foreach sink [$gated getITerms] {
            if {[$sink isOutputSignal]} continue
            if {![is_register [[[$sink getInst] getMaster] getName]]} {
                utl::error FLW 36 "the clock gate [$gate getName] drives [[$sink getInst] getName], which is no register"
            }
            lappend pins $sink
        }
    }
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    foreach cluster [clusters $pins 16 30.0] {
        set xs [lmap pin $cluster {lindex [pin_center $pin] 0}]
        set ys [lmap pin $cluster {lindex [pin_center $pin] 1}]
        set clone [place_new clock_gate_$clones [gate_master [llength $cluster]] \
            [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        foreach pin_name {ENA SE} net [list $enable $test_enable] {
            if {$net ne "NULL"} {
                [$clone findITerm $pin_name] connect $net
            }
        }
        [$clone findITerm CLK] connect $clock_net
        set net [new_clock_net clock_gated_$clones]
        [$clone findITerm GCLK] connect $net
        foreach pin $cluster {
            $pin disconnect
            $pin connect $net
        }
        incr clones
        incr gated_registers [llength $cluster]
    }
    odb::dbInst_destroy $gate
    if {$gated ne "NULL"} {
        odb::dbNet_destroy $gated
    }
}
puts "tree: $gated_registers registers behind [llength $top_gates] clock gates, now behind $clones clones"

# TRUNK
# An H-tree along the middle of the spine, from the middle of the die to eight taps at equal spacing. Every tap sees
# the same buffers and the same lengths of wire, so the taps are clocked together at every corner. Each arm is
# repeated about every 80 um, which keeps wire delay, the same at both corners, a small part of each stage.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set south_top 0
set north_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rtu_tile"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set spine_y [expr {($south_top + $north_bottom) / 2}]
set trunk_master BUFx12f_ASAP7_75t_L

# A trunk buffer that would land on a macro is moved along the spine to the nearest free place beside it.
proc free_x {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x_min [expr {[ord::dbu_to_microns [$box xMin]] - 1.0}]
        set x_max [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}]
        if {$x > $x_min && $x < $x_max && $y > [ord::dbu_to_microns [$box yMin]] && $y < [ord::dbu_to_microns [$box yMax]]} {
            return [free_x [expr {$x - $x_min < $x_max - $x ? $x_min - 0.5 : $x_max + 0.5}] $y]
        }
    }
    return $x
}

# One arm: count buffers spread evenly from x0 to x1, fed from net. Returns the last buffer's output net.
proc trunk_arm {net name x0 x1 count} {
    global spine_y trunk_master
    for {set index 1} {$index <= $count} {incr index} {
        set x [free_x [expr {$x0 + ($x1 - $x0) * $index / $count}] $spine_y]
        set buffer [place_new ${name}_$index $trunk_master $x $spine_y]
        [$buffer findITerm A] connect $net
        set net [new_clock_net ${name}_net_$index]
        [$buffer findITerm Y] connect $net
    }
    return $net
}

# The clock pin sits on the north edge over the channel nearest the die's middle. Its wire runs down the channel,
# which holds no cells, to a buffer at the channel's foot, and that buffer drives the trunk's root along the spine.
set center [expr {$die_width / 2}]
set port_box [[$block findBTerm clk] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set feed_buffer [place_new clock_feed_1 $trunk_master [free_x $port_x [expr {$north_bottom - 1.0}]] \
    [expr {$north_bottom - 1.0}]]
[$feed_buffer findITerm A] connect $clock_net
set feed [new_clock_net clock_feed_net_1]
[$feed_buffer findITerm Y] connect $feed
set root [place_new clock_trunk_root $trunk_master $center $spine_y]
[$root findITerm A] connect $feed
set level_nets [list [new_clock_net clock_trunk_net]]
[$root findITerm Y] connect [lindex $level_nets 0]
set level_xs [list $center]
set half [expr {$die_width / 4}]
foreach level {1 2 3} repeaters {3 2 1} {
    set nets {}
    set xs {}
    foreach net $level_nets x $level_xs {
        foreach side {-1 1} {
            set x1 [expr {$x + $side * $half}]
            lappend nets [trunk_arm $net clock_trunk_[llength $nets]_$level $x $x1 $repeaters]
            lappend xs $x1
        }
    }
    set level_nets $nets
    set level_xs $xs
    set half [expr {$half / 2}]
}
set tap_nets $level_nets
set tap_xs $level_xs
puts "trunk: taps at [join [lmap x $tap_xs {format %.1f $x}] {, }] um, y $spine_y um"

proc nearest_tap {x} {
    global tap_xs
    set best 0
    for {set index 1} {$index < [llength $tap_xs]} {incr index} {
        if {abs([lindex $tap_xs $index] - $x) < abs([lindex $tap_xs $best] - $x)} {
            set best $index
        }
    }
    return $best
}

# Each tile gate hangs on the tap nearest its tile's clock pin, so its wire is at most half a tap spacing.
foreach gate $tile_gates {
    set pin [$gate findITerm CLK]
    set tap [nearest_tap [lindex [pin_center $pin] 0]]
    $pin disconnect
    $pin connect [lindex $tap_nets $tap]
}

# TAP TREES
# The registers between two midpoints of the taps form each tap's tree, behind a root buffer at the tap. The input
# port registers, and the gate clones whose registers are all input port registers, hang on a second root at the
# tap, so that they can be clocked early. Delay is added ahead of each root below, to meet the tiles' registers.
set early_registers [dict create]
foreach name [input_fanout_registers] {
    dict set early_registers $name 1
}
proc early_sink {inst} {
    global early_registers
    if {![string match clock_gate_* [$inst getName]]} {
        return [dict exists $early_registers [$inst getName]]
    }
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![dict exists $early_registers [[$iterm getInst] getName]]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}
set tap_roots {}
set port_roots [dict create]
set register_tap [dict create]
foreach net $tap_nets x $tap_xs index [lsearch -all $tap_nets *] {
    set tap_root [place_new clock_tap_${index}_root $trunk_master $x [expr {$spine_y - 1.0}]]
    [$tap_root findITerm A] connect $net
    set tree_net [new_clock_net clock_tap_$index]
    [$tap_root findITerm Y] connect $tree_net
    lappend tap_roots $tap_root
}
foreach sink [$clock_net getITerms] {
    if {[$sink isOutputSignal]} continue
    set inst [$sink getInst]
    if {![is_register [[$inst getMaster] getName]] && ![string match clock_gate_* [$inst getName]]} continue
    set tap [nearest_tap [lindex [pin_center $sink] 0]]
    set root [lindex $tap_roots $tap]
    if {[early_sink $inst]} {
        if {![dict exists $port_roots $tap]} {
            lassign [pin_center [$root findITerm A]] x y
            set port_root [place_new clock_tap_${tap}_port $trunk_master [expr {$x + 2.0}] $y]
            [$port_root findITerm A] connect [[$root findITerm A] getNet]
            [$port_root findITerm Y] connect [new_clock_net clock_tap_${tap}_port]
            dict set port_roots $tap $port_root
        }
        set root [dict get $port_roots $tap]
    }
    $sink disconnect
    $sink connect [[$root findITerm Y] getNet]
    dict set register_tap [$inst getName] $tap
}
set all_roots [concat $tap_roots [dict values $port_roots]]
puts "trunk: [dict size $early_registers] input port registers behind [dict size $port_roots] port roots"
if {[llength [$clock_net getITerms]] != 1} {
    utl::error FLW 37 "the clock port still drives [expr {[llength [$clock_net getITerms]] - 1}] pins besides the trunk"
}
foreach root $all_roots {
    set net [[$root findITerm Y] getNet]
    puts "trunk: [$net getName] has [expr {[llength [$net getITerms]] - 1}] sinks"
}

# CLOCK TREE
clock_tree_synthesis -clk_nets [lmap root $all_roots {[[$root findITerm Y] getNet] getName}] \
    -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# UNGATED REGISTERS
# A register without a gate gets a buffer at its leaf, so that it too sits one stage behind the leaf. The registers
# of one leaf share a buffer by the clusters of the clones, because a sparse leaf spread one buffer's registers over
# 90 by 50 um and left them at up to 149 ps of clock slew.
set groups [dict create]
foreach name [dict keys $register_tap] {
    if {[string match clock_gate_* $name]} continue
    set clock_pin [[$block findInst $name] findITerm CLK]
    dict lappend groups [[$clock_pin getNet] getName] $clock_pin
}
set free_buffers 0
dict for {leaf_name leaf_pins} $groups {
    foreach pins [clusters $leaf_pins 16 30.0] {
        set xs [lmap pin $pins {lindex [pin_center $pin] 0}]
        set ys [lmap pin $pins {lindex [pin_center $pin] 1}]
        set buffer [place_new clock_free_$free_buffers BUFx4_ASAP7_75t_R \
            [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set net [new_clock_net clock_free_net_$free_buffers]
        [$buffer findITerm A] connect [$block findNet $leaf_name]
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        incr free_buffers
    }
}
puts "tree: $free_buffers buffers for ungated registers at the leaves"
estimate_parasitics -placement

# TAP DELAYS
# Buffers ahead of each root bring its registers to the tiles' registers, and the input port registers 35 ps at SS
# and 22 ps at FF ahead of them. That keeps them inside the sign-off's 50 ps window around the mean and gives their
# hold at FF the 22 ps back.
set port_offset {slow 35.0 fast 22.0}
set tap_delays 0
set offsets [dict create]
foreach root [dict values $port_roots] {
    dict set offsets [$root getName] $port_offset
}
file delete $build_dir/4_1_cts.clock.rpt
for {set round 0} {$round < 3} {incr round} {
    set means [tap_means]
    puts [format "taps: round %d, tiles' registers %.1f ps slow, %.1f ps fast" $round \
        [dict get $means tiles slow] [dict get $means tiles fast]]
    set changed [trim_taps $means $offsets]
    estimate_parasitics -placement
    if {!$changed} break
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside the nearest gate clone or register buffer, fed from that one's leaf net,
# so that it is clocked with the registers there.
set leaf_stages {}
foreach inst [$block getInsts] {
    if {[string match clock_gate_* [$inst getName]] || [string match clock_free_* [$inst getName]]} {
        lappend leaf_stages $inst
    }
}
foreach pin $sram_pins index [lsearch -all $sram_pins *] {
    lassign [pin_center $pin] pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach stage $leaf_stages {
        set is_gate [string match clock_gate_* [$stage getName]]
        lassign [pin_center [$stage findITerm [expr {$is_gate ? "GCLK" : "Y"}]]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $stage
            set best_distance $distance
        }
    }
    set input [expr {[string match clock_gate_* [$best getName]] ? [$best findITerm CLK] : [$best findITerm A]}]
    lassign [pin_center $input] x y
    set sram_buffer [place_new clock_sram_$index BUFx12f_ASAP7_75t_L $x $y]
    set sram_net [new_clock_net clock_sram_net_$index]
    [$sram_buffer findITerm A] connect [$input getNet]
    [$sram_buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    puts [format "sram clock: %s beside %s, %.1f um" [[$pin getInst] getName] [$best getName] $best_distance]
}
estimate_parasitics -placement

# EARLY CLONES
# A gate clone whose registers are more than 25 ps early on average gets a delay buffer at its clock pin. Moving a
# late clone up its tree was tried as well, but one tree level is 40 to 60 ps there, and it doubled the registers
# outside 30 ps of the mean (1,675 to 3,220).
source $project_dir/flow/common/port_clock.tcl
set delays 0
for {set round 0} {$round < 2} {incr round} {
    lassign [port_errors [clocked_register_names]] errors means
    set clone_errors [dict create]
    dict for {name error} $errors {
        set driver [[[clock_iterm $name] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_gate_* [[$driver getInst] getName]]} continue
        if {[string match *_port [tap_root_of [[$driver getInst] findITerm CLK]]]} continue
        dict lappend clone_errors [[$driver getInst] getName] [expr {([lindex $error 0] + [lindex $error 1]) / 2}]
    }
    set delayed 0
    dict for {clone_name values} $clone_errors {
        if {[tcl::mathop::+ {*}$values] / [llength $values] >= -25} continue
        set clock_pin [[$block findInst $clone_name] findITerm CLK]
        lassign [pin_center $clock_pin] x y
        set delay [place_new clock_delay_$delays BUFx2_ASAP7_75t_L [expr {$x - 1.0}] $y]
        set net [new_clock_net clock_delay_net_$delays]
        [$delay findITerm A] connect [$clock_pin getNet]
        [$delay findITerm Y] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        incr delays
        incr delayed
    }
    estimate_parasitics -placement
    puts "clones: round $round, $delayed delayed"
    if {!$delayed} break
}

# REGISTERS ON THE MEAN
# A final trim: every register is brought within 40 ps of the mean clock arrival of the top's registers at both
# corners, and those on the scheduler, L1 and triangle ports within 15 ps. A trim buffer can take a whole clone's
# registers, and as a BUFx2 it gave 154 ps of clock slew and a late fill port once routed (top_route_5).
# The input port registers are trimmed around the mean less their offset, which the measured means are shifted by
# while they are balanced.
file delete $build_dir/4_1_cts.port_clock.rpt
proc split_early {pins} {
    global early_registers
    set early {}
    set other {}
    foreach pin $pins {
        if {[dict exists $early_registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
            lappend early $pin
        } else {
            lappend other $pin
        }
    }
    return [list $early $other]
}
balance_registers [lindex [split_early [clocked_register_names]] 1] 40 60 BUFx4_ASAP7_75t_L \
    $build_dir/4_1_cts.port_clock.rpt registers
balance_registers [lindex [split_early [port_register_pins]] 1] 15 60 BUFx4_ASAP7_75t_L $build_dir/4_1_cts.port_clock.rpt \
    "port registers"
rename register_latencies measured_register_latencies
proc register_latencies {} {
    global port_offset
    lassign [measured_register_latencies] latencies means
    return [list $latencies [dict map {corner ps} $means {expr {$ps - [dict get $port_offset $corner]}}]]
}
balance_registers [lindex [split_early [port_register_pins]] 0] 12 60 BUFx4_ASAP7_75t_L $build_dir/4_1_cts.port_clock.rpt \
    "input port registers, early"
rename register_latencies {}
rename measured_register_latencies register_latencies

# The tree before repair is kept, so that repair can be tried again without building the tree.
write_db $build_dir/4_0_tree.odb

# REPAIR
# The constraints are read again with the tree built, so that the port budgets count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
place_port_buffers
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
repair_design
# Repair is given a bounded number of moves here, and again after global routing.
repair_timing -setup -repair_tns 20 -max_iterations 300
# HOLD
# The platform's dont-use list bars every *xp* cell, and with them the hold buffers HB1xp67 to HB4xp67. HB4xp67 has
# about three times the delay of a BUFx2 at FF for 1.4 times its area, so they are freed for hold repair alone, with
# the resizer's buffer pruning, which would drop them, turned off. A margin of 5 ps allows for hold read across the
# hierarchy. With 10 ps, 8,288 endpoints asked for repair against 2,867 that missed, and the 9,350 buffers that it
# stopped at crowded the west end (top_route_2).
# Repair stops at a tenth of the design's cells in hold buffers, and what it leaves is reported by the stage.
set hold_buffers [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_buffers
repair_port_hold [dict keys $early_registers] 5.0 6 placement
detailed_placement
estimate_parasitics -placement
set_opt_config -disable_buffer_pruning true
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10} message]} {
    utl::warn FLW 35 "hold repair stopped: $message"
}
reset_opt_config -disable_buffer_pruning
set_dont_use $hold_buffers
limit_slvt 0.24 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report [open $build_dir/4_1_cts.clock.rpt a]
puts $report [format "tile insertion delay %.1f ps slow, %.1f ps fast (views)" [tile_insertion slow] [tile_insertion fast]]
close $report
report_tap_means [tap_means] $build_dir/4_1_cts.clock.rpt tree
set report [open $build_dir/4_1_cts.clock.rpt a]
puts $report "$clones gate clones, $free_buffers register buffers, $tap_delays tap delay buffers, $delays clone delay buffers"
close $report
report_clock_skew -digits 1 >> $build_dir/4_1_cts.clock.rpt
report_clock_latency -digits 1 >> $build_dir/4_1_cts.clock.rpt
report_stage 4_1_cts

save_stage 4_1_cts
