# INPUT PORT REGISTERS
# A register that a data input reaches takes the port's data after a few gates at most. Its hold at FF counts from the
# mean clock arrival with no shared clock path to credit, so these registers are clocked early on a branch of their
# own, and their hold buffers stand at their D pins. Until the tenth pass only registers at most one gate from a port
# were counted; the L1 request port stage, five gates from l1_req_ready, stayed on its tap's main root, 115 ps after
# the port budget's reference at FF, and each of its registers took two HB4xp67 (220 ps of setup at SS) after the
# tree (top_route_10).

# The registers that a data input (any input but the clock and the scan ports) reaches, by database name. rst_n is
# left out: each region's first reset stage stands in its region, the east one 370 um from the pin's buffer, so its
# wire gives it hold and it needs the main root's later clock for setup. On the early branch it led the global route
# of top_route_11_trial at -101.6 ps.
proc input_fanout_registers {} {
    set inputs [lmap port [all_inputs] {
        if {[regexp {^(clk|rst_n|scan_en|scan_in.*)$} [get_full_name $port]]} continue
        set port
    }]
    set names [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            dict set names [$inst getName] 1
        }
    }
    return [dict keys $names]
}

# HOLD AT THE D PINS
# Each register of names whose hold slack is under margin (ps, the worst corner) gets one hold buffer at its D pin in
# a round, until none is left short. The buffer is the smallest of HB1xp67 to HB4xp67 whose delay at FF covers the
# shortfall: an HB4xp67 takes about three times its FF delay at SS, and one on each register of the L1 request port
# stage cost it 109 ps of setup where 20 ps at FF were short (top_route_10). Left to the resizer, the buffer went next
# to the port, and one drove 31.8 fF across the west end at 0.76 ns of slew, which cost the fill port 380 ps at SS
# (top_route_6). After global route, each round routes its new nets incrementally and times them on the routes. The
# cells are kept from the resizer (dont touch, which the database keeps), since the global route's setup repair
# resized the tree stage's HB4xp67 to BUFx4_SL, and the fill port then missed hold at FF by 40 ps (top_route_7). The
# numbering goes on from the cells of an earlier stage.
proc repair_port_hold {names margin rounds parasitics} {
    global port_hold_buffers
    set block [ord::get_db_block]
    if {![info exists port_hold_buffers]} {
        set port_hold_buffers 0
        foreach inst [$block getInsts] {
            # An index can start with 0, which expr would read as octal.
            if {[regexp {^port_hold_(\d+)$} [$inst getName] match index]} {
                set port_hold_buffers [expr {max($port_hold_buffers, [scan $index %d] + 1)}]
            }
        }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set short {}
        set worst 1e30
        foreach name $names {
            set pin [get_pins $name/D]
            set slack [get_property $pin slack_min]
            set worst [expr {min($worst, $slack)}]
            if {$slack < $margin} {
                lappend short [list $name [expr {$margin - $slack}]]
            }
        }
        puts [format "port hold: round %d, worst %.1f ps, %d registers short" $round $worst [llength $short]]
        if {![llength $short]} break
        if {$parasitics eq "global_routing"} {
            global_route -start_incremental
        }
        foreach entry $short {
            lassign $entry name shortfall
            # Delays at FF with a small load, in ps.
            foreach {cell fast} {HB1xp67_ASAP7_75t_R 13 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 28 \
                    HB4xp67_ASAP7_75t_R 36} {
                if {$fast >= $shortfall} break
            }
            set pin [get_pins $name/D]
            set box [[[$block findInst $name] findITerm D] getBBox]
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
                -buffer_name port_hold_$port_hold_buffers -net_name port_hold_net_$port_hold_buffers
            # With one load pin the resizer names the buffer itself, so the new cell is found as the pin's driver.
            set hold [[[[[$block findInst $name] findITerm D] getNet] getFirstOutput] getInst]
            $hold setDoNotTouch 1
            incr port_hold_buffers
        }
        detailed_placement
        if {$parasitics eq "global_routing"} {
            global_route -end_incremental
            estimate_parasitics -placement
        }
        estimate_parasitics -$parasitics
    }
}

# PORT BUFFERS AT THE PINS
# The buffer that buffer_ports put on each data port is moved onto its pin, inside the core, so that the wire into the
# die is driven by the buffer and not by the port. One input buffer stood 30 um in from its pin (top_route_6).
proc place_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {clk scan_en} || [string match scan_* $name] || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set inst [[lindex $iterms 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        # A pin over a channel between tiles, which holds no cells, has its buffer at the channel's foot.
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
                if {$y > ([$core yMin] + [$core yMax]) / 2} {
                    set y [expr {[$area yMin] - [[$inst getMaster] getHeight]}]
                } else {
                    set y [$area yMax]
                }
            }
        }
        $inst setLocation $x $y
        incr moved
    }
    puts "port buffers: $moved moved onto their pins"
}

# The port hold cells and the nets into them are kept from the resizer. With the cell alone kept, setup repair at
# global route stopped on a buffer that it meant to put ahead of a hold cell's input (RSZ-3006).
proc keep_port_hold {} {
    set kept 0
    set nets 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match port_hold_* [$inst getName]]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr kept
        }
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            incr nets
        }
    }
    puts "port hold: $kept cells and $nets input nets kept from the resizer"
}

# PORT LOGIC AT THE PINS
# The registers that an input port reaches, and every cell between the port and them, are set down in a box beside
# the port's pins before global placement and held there while it runs, so that the placer builds the rest of the
# logic around them. The placer had put the miss queue's request port stage at the miss queue, 250 um from the L1
# pins: the ready's wire alone took 157 ps, and the request outputs came 250 um back (top_route_9). Cells fill the
# box's slots from the one nearest the pins, in name order; the slots lie two rows and 30 sites apart, on the site
# grid. The cells are returned, to be freed for legalisation after global placement.
proc fix_port_cone {port_names box} {
    set block [ord::get_db_block]
    set cells {}
    foreach cell [get_fanout -from [get_ports $port_names] -flat -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        # The fan-out names the top itself for its port.
        if {$inst eq "NULL" || $inst eq ""} continue
        if {[[$inst getMaster] isBlock]} {
            utl::error FLW 70 "the port cone of $port_names reaches the macro [$inst getName]"
        }
        lappend cells $inst
    }
    if {![llength $cells]} {
        utl::error FLW 71 "the ports $port_names reach no cell"
    }
    set x_sum 0.0
    set y_sum 0.0
    foreach name $port_names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 72 "no port $name"
        }
        set pin_box [$bterm getBBox]
        set x_sum [expr {$x_sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    }
    set farthest [fix_in_box $cells $box [expr {$x_sum / [llength $port_names]}] [expr {$y_sum / [llength $port_names]}]]
    puts [format "port cone: %d cells of %s fixed in %s, the farthest slot %.1f um from the pins" [llength $cells] \
        $port_names $box $farthest]
    return $cells
}

# Sets cells on the slots of box (um), two rows and 30 sites apart on the site grid, in name order from the slot
# nearest the anchor (dbu), and holds them there (FIRM). Returns the distance of the farthest slot used, in um.
proc fix_in_box {cells box anchor_x anchor_y} {
    set block [ord::get_db_block]
    set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    lassign [$row getOrigin] row_x row_y
    lassign [lmap value $box {ord::microns_to_dbu $value}] x_min y_min x_max y_max
    set slots {}
    set first_x [expr {$row_x + int(ceil(double($x_min - $row_x) / $site_width)) * $site_width}]
    set first_y [expr {$row_y + int(ceil(double($y_min - $row_y) / $row_height)) * $row_height}]
    for {set y $first_y} {$y + $row_height <= $y_max} {incr y [expr {2 * $row_height}]} {
        for {set x $first_x} {$x + 30 * $site_width <= $x_max} {incr x [expr {30 * $site_width}]} {
            lappend slots [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $x $y]
        }
    }
    if {[llength $slots] < [llength $cells]} {
        utl::error FLW 73 "[llength $cells] cells, [llength $slots] slots in $box"
    }
    set slots [lsort -real -index 0 $slots]
    foreach inst $cells slot [lrange $slots 0 [expr {[llength $cells] - 1}]] {
        $inst setLocation [lindex $slot 1] [lindex $slot 2]
        $inst setPlacementStatus FIRM
    }
    return [ord::dbu_to_microns [expr {int([lindex $slots [expr {[llength $cells] - 1}] 0])}]]
}

# MIDWAY REGISTERS
# A register that a signal takes across the die on its way to the far end holds that signal halfway, so it is set
# down in a box at the middle of the path and held there while the placer runs. The placer had put the node base's
# and the clear's midway copies beside the dispatch unit at the east end, 700 um from their users at the west end,
# and that cycle missed by 62.1 ps after global route (top_route_10). Returns the cells.
proc fix_midway {patterns box} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend cells $inst
                break
            }
        }
    }
    if {![llength $cells]} {
        utl::error FLW 74 "no cell matches $patterns"
    }
    lassign [lmap value $box {ord::microns_to_dbu $value}] x_min y_min x_max y_max
    set farthest [fix_in_box $cells $box [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
    puts [format "midway: %d cells fixed in %s, the farthest slot %.1f um from its middle" [llength $cells] $box \
        $farthest]
    return $cells
}

proc free_port_cone {cells} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}
