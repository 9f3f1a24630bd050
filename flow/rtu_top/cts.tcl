source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/vt.tcl
source $project_dir/flow/rtu_top/setup.tcl
load_stage 3_3_place $top_macros
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# The platform's clock wire estimate is for M2. The tree is routed on M4 to M7, whose resistance is less than half.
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

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers that feed
# them. Their clock pins are taken off here and joined to the register tree once it is built.
set sram_pins {}
set sram_nets {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin
        lappend sram_nets [$pin getNet]
        $pin disconnect
    }
}

# TRUNK
# The clock port feeds the twelve tile clock gates in the spine on one branch, and the top's registers on four
# more, one for each quarter of them from west to east. With one tree over the whole die, the tree builder fed a
# cluster at the west end from a branch point 450 um away. Each branch gets a tree of its own, and the earlier
# branches are delayed further below until the tiles' registers and those of each quarter are clocked together
# on average.
set clock_net [[$block findBTerm clk] getNet]
set branch_pins [dict create clock_tiles {}]
set register_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICGx4* $master]} {
        dict lappend branch_pins clock_tiles $iterm
    } else {
        lappend register_pins [list [lindex [pin_center $iterm] 0] $iterm]
    }
}
set register_pins [lsort -real -index 0 $register_pins]
set quarter [expr {([llength $register_pins] + 3) / 4}]
for {set region 0} {$region < 4} {incr region} {
    dict set branch_pins clock_registers_$region \
        [lmap entry [lrange $register_pins [expr {$region * $quarter}] [expr {($region + 1) * $quarter - 1}]] {lindex $entry 1}]
}
dict for {branch pins} $branch_pins {
    puts "trunk: $branch has [llength $pins] clock pins"
}
if {[llength [dict get $branch_pins clock_tiles]] != 12} {
    utl::error FLW 30 "expected 12 tile clock gates on the clock net"
}

set clock_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set x [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set y [expr {[ord::dbu_to_microns [$core yMax]] - 3.0}]
set roots [dict create]
dict for {branch pins} $branch_pins {
    set net [odb::dbNet_create $block $branch]
    $net setSigType CLOCK
    set root [place_new ${branch}_root BUFx12f_ASAP7_75t_L $x $y]
    [$root findITerm A] connect $clock_net
    [$root findITerm Y] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    dict set roots $branch $root
    set x [expr {$x - 2.0}]
}

# GATED NETS
# Every gated net of the top's own clock gates gets its tree. The tile gates each drive one tile pin in the spine
# beside them, so their nets are left as they are. The gated nets are renamed, because the tree builder splits its
# net list on spaces and finds no name that holds a bus index.
set tree_nets [dict keys $branch_pins]
set gate_index 0
foreach inst [$block getInsts] {
    if {[string match ICGx1* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            $gated rename clock_gated_$gate_index
            lappend tree_nets clock_gated_$gate_index
            incr gate_index
        }
    }
}
puts "trunk: trees on [llength $tree_nets] nets"

# CLOCK TREE
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable \
    -apply_ndr none
set_propagated_clock [all_clocks]

# CLONED CLOCK GATES
# The tree builder splits a large gated net by cloning its clock gate, and can leave the clone's clock pin open.
# Such a clone is joined to its original's clock net.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original]} continue
    set clock_pin [$inst findITerm CLK]
    set original_net [[[$block findInst $original] findITerm CLK] getNet]
    set net [$clock_pin getNet]
    puts "clone: [$inst getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}], original on [$original_net getName]"
    if {$net eq "NULL"} {
        $clock_pin connect $original_net
    }
}

# The tree builder moves each root next to its tree's first buffer, which leaves a long wire from the clock pin.
# That wire is buffered with the strongest LVT buffers alone, since the small ones give 100 ps a stage there.
set weak_buffers [get_lib_cells {*/BUFx2_* */BUFx3_* */BUFx4_* */BUFx5_* */BUFx6f_* */*_SL */*_R}]
set_dont_use $weak_buffers
estimate_parasitics -placement
repair_clock_nets
unset_dont_use $weak_buffers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside the nearest leaf buffer of its tree, fed from the same net, so
# that it is clocked with the registers of that leaf and adds only a short stub to the net above. The tree of the
# clock port's net is the register branch.
proc leaf_drivers {tree} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ![regexp "_${tree}(_\[0-9\]+)?(_regs)?\$" [$net getName]]} continue
        foreach sink [$net getITerms] {
            set sink_master [[[$sink getInst] getMaster] getName]
            if {[string match DFF* $sink_master] || [string match SDF* $sink_master]} {
                lappend drivers $inst
                break
            }
        }
    }
    return $drivers
}

foreach pin $sram_pins net $sram_nets {
    set tree [expr {$net eq $clock_net ? "clock_registers" : [$net getName]}]
    lassign [pin_center $pin] pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach driver [leaf_drivers $tree] {
        lassign [pin_center [$driver findITerm Y]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 32 "no leaf of the tree $tree for [[$pin getInst] getName]"
    }
    lassign [pin_center [$best findITerm A]] x y
    set sram_buffer [place_new clkbuf_sram_[lsearch $sram_pins $pin] BUFx12f_ASAP7_75t_L $x $y]
    set sram_net [odb::dbNet_create $block clknet_sram_[lsearch $sram_pins $pin]]
    $sram_net setSigType CLOCK
    [$sram_buffer findITerm A] connect [[$best findITerm A] getNet]
    [$sram_buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    puts [format "sram clock: %s beside %s, %.1f um" [[$pin getInst] getName] [$best getName] $best_distance]
}
estimate_parasitics -placement

# TOP CLOCK GATES ON THE REGISTER TREE
# The tree builder gives the clock gates a shallow tree of their own, about 400 ps ahead of the registers, which
# takes that time from every enable path. Each gate is joined instead to the net that feeds the nearest leaf
# buffer of the register tree, so that it is clocked one leaf buffer ahead of the registers beside it, and the
# registers behind it follow those by the gate and its tree less that buffer.
set register_leaves [leaf_drivers clock_registers]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICGx1* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    lassign [pin_center $pin] pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach driver $register_leaves {
        lassign [pin_center [$driver findITerm A]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    $pin disconnect
    $pin connect [[$best findITerm A] getNet]
    incr moved
}
puts "gates: $moved clock gates joined to the register tree"

# The gates' own tree is left without sinks and is removed with its dummy loads.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        set loads 0
        if {$net ne "NULL"} {
            foreach sink [$net getITerms] {
                if {$sink ne $output && ![string match clkload* [[$sink getInst] getName]]} {
                    incr loads
                }
            }
        }
        if {$output ne "NULL" && !$loads} {
            if {$net ne "NULL"} {
                foreach sink [$net getITerms] {
                    if {$sink ne $output} {
                        odb::dbInst_destroy [$sink getInst]
                    }
                }
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
        }
    }
}
estimate_parasitics -placement

# TILE INSERTION DELAY
# The tile's slow view states the delay from its clock pin to its registers.
set view [open $build_dir/../rtu_tile/rtu_tile_slow.lib]
set text [read $view]
close $view
if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> \
        tile_insertion]} {
    utl::error FLW 31 "the tile's slow view has no max_clock_tree_path"
}
puts [format "trunk: tile insertion delay %.1f ps" $tile_insertion]

# Registers that the clock does not reach have no arrival. They are listed and stop the stage.
proc mean_arrival {pins} {
    set sum 0.0
    set unclocked {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        set sum [expr {$sum + $arrival}]
    }
    if {[llength $unclocked]} {
        utl::error FLW 33 "[llength $unclocked] register clock pins have no clock arrival: [lrange $unclocked 0 9]"
    }
    return [expr {$sum / [llength $pins]}]
}

# Each register's branch is found by walking up its tree to a branch root. A register is gated when a clock gate
# stands on the way.
proc branch_of {inst} {
    set gated 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        if {[regexp {^(clock_.*)_root$} [$driver_inst getName] -> branch]} {
            return [list $branch $gated]
        }
        set master [[$driver_inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$driver_inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver_inst findITerm A] getNet]
        } else {
            break
        }
    }
    utl::error FLW 34 "no branch root above [$inst getName]"
}

set branch_registers [dict create]
set gated_registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rtu_tile"} {
        dict lappend branch_registers clock_tiles [get_pins [$inst getName]/clk]
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lassign [branch_of $inst] branch gated
        dict lappend branch_registers $branch [get_pins [$inst getName]/CLK]
        if {$gated} {
            lappend gated_registers [get_pins [$inst getName]/CLK]
        }
    }
}

# CLOCK GATE DEPTH
# Gates differ in the depth of the tree behind them, so hanging every gate one leaf buffer ahead of the registers
# left gated registers 370 ps apart. Each gate is moved to the net of its quarter's tree, within 80 um, whose
# driver's arrival best matches the mean arrival of the quarter's free registers less the delay through the gate
# and its tree.
proc tree_registers {net} {
    set found {}
    foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} continue
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            lappend found [get_pins [$inst getName]/CLK]
        } elseif {[string match BUF* $master]} {
            lappend found {*}[tree_registers [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set free_arrivals [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    lassign [branch_of $inst] branch gated
    if {!$gated} {
        dict lappend free_arrivals $branch [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
}
set tree_drivers [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clock_registers_*_root [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![regexp {_?(clock_registers_[0-9]+)(_regs)?$} [$net getName] -> branch]} continue
    dict lappend tree_drivers $branch [list $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}
set retargeted 0
foreach gate [$block getInsts] {
    if {![string match ICGx1* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set registers [tree_registers [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    lassign [branch_of $gate] branch
    set depth [expr {[mean_arrival $registers] - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
    set free_sum 0.0
    foreach arrival [dict get $free_arrivals $branch] {
        set free_sum [expr {$free_sum + $arrival}]
    }
    set wanted [expr {$free_sum / [llength [dict get $free_arrivals $branch]] - $depth}]
    lassign [pin_center $clock_pin] pin_x pin_y
    set best ""
    set best_error 1e30
    foreach entry [dict get $tree_drivers $branch] {
        lassign $entry driver arrival
        lassign [pin_center [$driver findITerm Y]] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > 80} continue
        set error [expr {abs($arrival - $wanted)}]
        if {$error < $best_error} {
            set best $driver
            set best_error $error
        }
    }
    if {$best ne ""} {
        $clock_pin disconnect
        $clock_pin connect [[$best findITerm Y] getNet]
        incr retargeted
    }
}
estimate_parasitics -placement
puts "gates: $retargeted clock gates moved to match the depth behind them"

proc branch_arrival {branch} {
    global branch_registers tile_insertion
    set mean [mean_arrival [dict get $branch_registers $branch]]
    return [expr {$branch eq "clock_tiles" ? $mean + $tile_insertion : $mean}]
}

# BRANCH DELAYS
# The latest branch sets the target. Buffers are added ahead of each other branch's root while it is more than
# 12 ps early, about half of what one buffer adds there, so each branch ends within that of the target.
proc add_delay {root} {
    global block delays
    set feed_net [[$root findITerm A] getNet]
    lassign [pin_center [$root findITerm A]] x y
    set delay [place_new clock_delay_$delays BUFx4_ASAP7_75t_L [expr {$x - 1.0}] $y]
    set net [odb::dbNet_create $block clock_delay_net_$delays]
    $net setSigType CLOCK
    [$root findITerm A] disconnect
    [$delay findITerm A] connect $feed_net
    [$delay findITerm Y] connect $net
    [$root findITerm A] connect $net
    incr delays
}

set delays 0
set arrivals [dict create]
foreach branch [dict keys $roots] {
    dict set arrivals $branch [branch_arrival $branch]
}
puts "trunk: [join [lmap {branch arrival} $arrivals {format "%s %.1f ps" $branch $arrival}] {, }]"
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach branch [dict keys $roots] {
    set arrival [dict get $arrivals $branch]
    for {set round 0} {$round < 40 && $arrival < $target - 12} {incr round} {
        # One buffer for every 30 ps of the gap, and at least one, since a buffer adds about 25 ps here.
        for {set count [expr {max(1, int(($target - $arrival) / 30))}]} {$count > 0} {incr count -1} {
            add_delay [dict get $roots $branch]
        }
        estimate_parasitics -placement
        set arrival [branch_arrival $branch]
    }
    puts [format "trunk: %s %.1f ps against %.1f ps" $branch $arrival $target]
}
puts "trunk: $delays delay buffers"

# REGISTERS ON THE MEAN
# Every register is brought within 40 ps of the mean clock arrival of the top's registers at both corners, and those
# on the scheduler, L1 and triangle ports within 15 ps. Without this step, the L1 inputs into the fill and miss
# queues missed setup by up to 216 ps, since those registers at the west end were clocked early against the mean
# (top_final_1).
source $project_dir/flow/common/port_clock.tcl
file delete $build_dir/4_1_cts.port_clock.rpt
balance_registers [clocked_register_names] 40 60 BUFx2_ASAP7_75t_L $build_dir/4_1_cts.port_clock.rpt registers
balance_registers [port_register_pins] 15 60 BUFx2_ASAP7_75t_L $build_dir/4_1_cts.port_clock.rpt "port registers"

# The tree before repair is kept, so that repair can be tried again without building the tree.
write_db $build_dir/4_0_tree.odb

# REPAIR
# The constraints are read again with the tree built, so that the port budgets count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
repair_design
# Repair cannot take back clock skew, and each of the worst endpoints, the clock gates' enables, costs it minutes,
# so it is given a bounded number of moves here and again after global routing.
repair_timing -setup -repair_tns 20 -max_iterations 300
# The SRAMs' inputs need 50 ps of hold at every corner, and hold read across the hierarchy is a few ps worse
# than at the top alone.
# Repair stops at a tenth of the design's cells in hold buffers, and what it leaves is reported by the stage.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10} message]} {
    utl::warn FLW 35 "hold repair stopped: $message"
}
limit_slvt 0.24 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report [open $build_dir/4_1_cts.clock.rpt w]
puts $report [format "tile insertion delay (slow view) %.1f ps" $tile_insertion]
foreach branch [dict keys $roots] {
    set arrivals [lsort -real [lmap pin [dict get $branch_registers $branch] {get_property $pin arrival_max_rise}]]
    puts $report [format "%s: %d registers, mean arrival %.1f ps, from %.1f to %.1f ps%s" $branch [llength $arrivals] \
        [branch_arrival $branch] [lindex $arrivals 0] [lindex $arrivals end] \
        [expr {$branch eq "clock_tiles" ? " at the tile pins, mean with the tile's insertion delay" : ""}]]
}
set arrivals [lsort -real [lmap pin $gated_registers {get_property $pin arrival_max_rise}]]
puts $report [format "of these behind the top's clock gates: %d registers, mean arrival %.1f ps, from %.1f to %.1f ps" \
    [llength $arrivals] [mean_arrival $gated_registers] [lindex $arrivals 0] [lindex $arrivals end]]
close $report
report_clock_skew -digits 1 >> $build_dir/4_1_cts.clock.rpt
report_clock_latency -digits 1 >> $build_dir/4_1_cts.clock.rpt
report_stage 4_1_cts

save_stage 4_1_cts
