# REGISTERS ON THE MEAN CLOCK ARRIVAL
# Port budgets count from the mean clock arrival at the registers, and the sign-off clock check wants every register
# on a port path clocked near that mean at every corner (on ASAP7, within 5% of the period or 30 ps). Skew across
# the hierarchy is judged against 100 ps, so the other registers are held near the mean too. The tree builder
# balances gated branches only coarsely, so after the tree each named register outside a window around the mean is
# moved:
# one that is late goes up its tree to the net that feeds its leaf driver, one buffer earlier, and one that is early
# gets a delay buffer at its clock pin. A register behind a clock gate stays behind it. The latencies are those that
# the sign-off SDC helper measures (midway between early and late, at each corner), so the result is judged as the
# check judges it.

# Registers on a path from a data input or to an output. The clock and the scan ports are left out.
proc port_register_names {} {
    set inputs {}
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input" || $name in {clk scan_en} || [string match scan_in* $name]} continue
        lappend inputs $port
    }
    set outputs {}
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "output" || [string match scan_out* $name]} continue
        lappend outputs $port
    }
    set names [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match DFF* $master] || [string match SDF* $master]} {
            dict set names [get_full_name $cell] 1
        }
    }
    return [dict keys $names]
}

# {clock pin {corner ps}} for every register, keyed by the timer's pin, and {corner ps} for the mean.
proc register_latencies {} {
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict size $means]} {
        utl::error FLW 60 "no clock arrival at the registers: the tree is not built or not propagated"
    }
    set latencies [dict create]
    dict for {pin corners} $pins {
        dict set latencies $pin \
            [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]
    }
    return [list $latencies [dict map {corner seconds} $means {expr {$seconds * 1e12}}]]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Errors of each port register against the mean, in ps: {instance {worst_early worst_late}} over the corners.
proc port_errors {names} {
    lassign [register_latencies] latencies means
    set errors [dict create]
    foreach name $names {
        if {![dict exists $latencies $name]} {
            utl::error FLW 61 "the register [get_full_name $name] has no clock latency"
        }
        set early 1e30
        set late -1e30
        dict for {corner latency} [dict get $latencies $name] {
            set error [expr {$latency - [dict get $means $corner]}]
            set early [expr {min($early, $error)}]
            set late [expr {max($late, $error)}]
        }
        dict set errors $name [list $early $late]
    }
    return [list $errors $means]
}

# The clock pins of every register that the clock reaches.
proc clocked_register_names {} {
    return [dict keys [lindex [register_latencies] 0]]
}

# The clock pins of the registers on port paths.
proc port_register_pins {} {
    set instances [dict create]
    foreach name [port_register_names] {
        dict set instances $name 1
    }
    set pins {}
    foreach pin [clocked_register_names] {
        if {[dict exists $instances [clock_pin_instance [get_full_name $pin]]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != [dict size $instances]} {
        utl::error FLW 62 "[dict size $instances] port registers, but [llength $pins] of them have a clock latency"
    }
    return $pins
}

proc clock_pin_instance {name} {
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# The database's pin for the timer's.
proc clock_iterm {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 63 "no database pin for the clock pin [get_full_name $pin]"
    }
    return $iterm
}

# Moves the named registers onto the mean. window is the allowed error in ps, reach the longest clock stub in um
# that a move up the tree may make, delay_master the delay buffer, and label names the registers in the reports.
proc balance_registers {names window reach delay_master report_file label} {
    set block [ord::get_db_block]
    set reach_dbu [ord::microns_to_dbu $reach]
    global balance_buffers
    if {![info exists balance_buffers]} {
        set balance_buffers 0
    }
    set created 0
    set moved 0
    puts "$label: [llength $names] registers, window $window ps"
    for {set round 0} {$round < 6} {incr round} {
        lassign [port_errors $names] errors means
        set late {}
        set early [dict create]
        dict for {name error} $errors {
            lassign $error low high
            if {$high > $window && $low > -$window} {
                lappend late $name
            } elseif {$low < -$window && $high < $window} {
                set net [[clock_iterm $name] getNet]
                dict lappend early [$net getName] $name
            }
        }
        puts [format "%s: round %d, mean %s, %d late, %d early" $label $round \
            [join [dict values [dict map {corner ps} $means {format "%s %.1f ps" $corner $ps}]] ", "] \
            [llength $late] [tcl::mathop::+ 0 {*}[lmap group [dict values $early] {llength $group}]]]
        set changed 0
        # A late register joins the net that feeds its leaf driver, if that driver is a buffer near enough. At most
        # four join one net in a round, so that the added load does not make the whole branch late.
        set joined [dict create]
        foreach name $late {
            set clock_pin [clock_iterm $name]
            set net [$clock_pin getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set driver_master [[[$driver getInst] getMaster] getName]
            if {![string match BUF* $driver_master]} continue
            set feed [[[$driver getInst] findITerm A] getNet]
            if {$feed eq "NULL"} continue
            set feeder [$feed getFirstOutput]
            if {$feeder eq "NULL"} continue
            lassign [iterm_center $clock_pin] x y
            lassign [iterm_center $feeder] fx fy
            if {abs($x - $fx) + abs($y - $fy) > $reach_dbu} continue
            if {[dict exists $joined [$feed getName]] && [dict get $joined [$feed getName]] >= 4} continue
            dict incr joined [$feed getName]
            $clock_pin disconnect
            $clock_pin connect $feed
            incr moved
            incr changed
        }
        # The early registers of one net share one delay buffer, placed at their middle.
        dict for {net_name group} $early {
            set net [$block findNet $net_name]
            set xs {}
            set ys {}
            foreach name $group {
                lassign [iterm_center [clock_iterm $name]] x y
                lappend xs $x
                lappend ys $y
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] clock_balance_$balance_buffers]
            $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block clock_balance_net_$balance_buffers]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach name $group {
                set clock_pin [clock_iterm $name]
                $clock_pin disconnect
                $clock_pin connect $output
            }
            incr created
            incr balance_buffers
            incr changed
        }
        estimate_parasitics -placement
        if {!$changed} break
    }

    # Buffers that a move left without a load are removed.
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    estimate_parasitics -placement

    lassign [port_errors $names] errors means
    set report [open $report_file a]
    puts $report [format "%s: %d, %d moved up their tree, %d delay buffers, %d emptied buffers removed" \
        $label [llength $names] $moved $created $removed]
    dict for {corner mean} $means {
        puts $report [format "mean clock arrival at the registers, %s: %.1f ps" $corner $mean]
    }
    set outside 0
    set worst_early 0.0
    set worst_late 0.0
    dict for {name error} $errors {
        lassign $error low high
        set worst_early [expr {min($worst_early, $low)}]
        set worst_late [expr {max($worst_late, $high)}]
        if {$low < -30 || $high > 30} {
            incr outside
            if {$outside <= 50} {
                puts $report [format "  outside 30 ps: %s %.1f to %.1f ps" [get_full_name $name] $low $high]
            }
        }
    }
    puts $report [format "%s from %.1f to %.1f ps of the mean over the corners, %d outside 30 ps" \
        $label $worst_early $worst_late $outside]
    close $report
    puts [format "%s: from %.1f to %.1f ps of the mean, %d outside 30 ps" $label $worst_early $worst_late $outside]
}
