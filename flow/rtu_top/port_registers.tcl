# INPUT PORT REGISTERS
# A register whose D pin is at most one gate from a data input port (a multiplexer, say), buffers and hold cells not
# counted, takes the port's data straight from its pin. Its hold at FF counts from the mean clock arrival with no
# shared clock path to credit, so these registers are clocked early on a branch of their own, and their hold buffers
# stand at their D pins.

proc port_fed {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] eq "INPUT" && $name ni {clk scan_en} && ![string match scan_in* $name]} {
            return 1
        }
    }
    if {$depth < 0} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $master]} {
        return 0
    }
    set next [expr {[regexp {^(BUF|HB)} $master] ? $depth : $depth - 1}]
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [port_fed $input $next]} {
            return 1
        }
    }
    return 0
}

proc input_port_registers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
        if {[port_fed [$inst findITerm D] 1]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# HOLD AT THE D PINS
# Each register of names whose hold slack is under margin (ps, the worst corner) gets one hold buffer at its D pin in
# a round, until none is left short. Left to the resizer, the buffer went next to the port, and one drove 31.8 fF
# across the west end at 0.76 ns of slew, which cost the fill port 380 ps at SS (top_route_6). After global route,
# each round routes its new nets incrementally and times them on the routes.
# The cells are kept from the resizer (dont touch, which the database keeps), since the global route's setup repair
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
                lappend short $name
            }
        }
        puts [format "port hold: round %d, worst %.1f ps, %d registers short" $round $worst [llength $short]]
        if {![llength $short]} break
        if {$parasitics eq "global_routing"} {
            global_route -start_incremental
        }
        foreach name $short {
            set pin [get_pins $name/D]
            set box [[[$block findInst $name] findITerm D] getBBox]
            insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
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
