set design $::env(SCAN_ENABLE_DESIGN)
set database $::env(SCAN_ENABLE_DB)
set failures 0
set printed 0

proc fail {text} {
    global failures printed
    incr failures
    if {[incr printed] <= 200} {
        puts "FAIL $text"
    }
}

proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} $master]
}

proc is_inverter {master} {
    return [string match INV* $master]
}

# BACKWARD TRACE
# Follows a net back through buffers and inverters to the first other driver. Returns {port name inversions} or
# {cell pin inversions}, or {error text} where a net has no single driver or the walk comes back on itself. The top's
# scan_en reaches some SE pins through more than 60 buffers in a row, so the walk has no depth limit. Each net's
# answer is kept, counted from that net.
proc trace_back {net} {
    global traces
    set walked {}
    set inversions 0
    set seen [dict create]
    while {1} {
        if {$net eq "NULL"} {
            set result [list error "open net"]
            break
        }
        set name [$net getName]
        if {[dict exists $traces $name]} {
            set result [dict get $traces $name]
            if {[lindex $result 0] ne "error"} {
                lset result 2 [expr {[lindex $result 2] + $inversions}]
            }
            break
        }
        if {[dict exists $seen $name]} {
            set result [list error "loop of buffers and inverters through net $name"]
            break
        }
        dict set seen $name 1
        lappend walked $name $inversions
        set drivers {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lappend drivers [list cell $pin]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                lappend drivers [list port $bterm]
            }
        }
        if {[llength $drivers] != 1} {
            set result [list error "net $name has [llength $drivers] drivers"]
            break
        }
        lassign [lindex $drivers 0] kind object
        if {$kind eq "port"} {
            set result [list port [$object getName] $inversions]
            break
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {![is_buffer $master] && ![is_inverter $master]} {
            set result [list cell $object $inversions]
            break
        }
        if {[is_inverter $master]} {
            incr inversions
        }
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} {
            set result [list error "[$inst getName] ($master) has [llength $inputs] signal inputs"]
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    foreach {name before} $walked {
        if {[lindex $result 0] eq "error"} {
            dict set traces $name $result
        } else {
            dict set traces $name [lreplace $result 2 2 [expr {[lindex $result 2] - $before}]]
        }
    }
    return $result
}

proc describe {trace} {
    lassign $trace kind object inversions
    switch $kind {
        error { return $object }
        port { return "port $object after $inversions inversions" }
        cell { return "[pin_name $object] ([[[$object getInst] getMaster] getName]) after $inversions inversions" }
    }
}

# Returns 1 where the pin is held low whenever scan_en is low: scan_en itself behind an even number of inversions,
# or, where ties are allowed, a tie low or high behind an even or odd number.
proc held_by_scan_enable {pin allow_tie} {
    set trace [trace_back [$pin getNet]]
    lassign $trace kind object inversions
    if {$kind eq "port" && $object eq "scan_en" && $inversions % 2 == 0} {
        return [list 1 scan_en]
    }
    if {$allow_tie && $kind eq "cell"} {
        set master [[[$object getInst] getMaster] getName]
        if {([string match TIELO* $master] && $inversions % 2 == 0) ||
            ([string match TIEHI* $master] && $inversions % 2 == 1)} {
            return [list 1 tie]
        }
    }
    return [list 0 "driven from [describe $trace]"]
}

# A chain source is a scan_in port, a scan flop's output or a lockup latch's output.
proc chain_source {trace} {
    lassign $trace kind object inversions
    if {$kind eq "port"} {
        return [string match scan_in* $object]
    }
    if {$kind ne "cell"} {
        return 0
    }
    set master [[[$object getInst] getMaster] getName]
    set output [[$object getMTerm] getName]
    if {[string match SDF* $master] && $output in {Q QN}} {
        return 1
    }
    return [expr {[regexp {^(DLL|DHL)} $master] && $output eq "Q"}]
}

proc run_check {} {
    global design database traces
    if {![file isfile $database]} {
        fail "database $database not found"
        return {}
    }
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $design} {
        fail "$database does not hold $design"
        return {}
    }
    set traces [dict create]
    if {[$block findBTerm scan_en] eq "NULL"} {
        fail "no scan_en port"
    }

    # INSTANCES
    set flops {}
    set clock_gates {}
    set tiles {}
    set scan_blocks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match SDF* $name]} {
            lappend flops $inst
        } elseif {[string match ICG* $name]} {
            lappend clock_gates $inst
        } elseif {[$master isBlock]} {
            if {$name eq "rtu_tile"} {
                lappend tiles $inst
            }
            if {[llength [lsearch -all -inline [lmap pin [$inst getITerms] {[$pin getMTerm] getName}] scan_in*]]} {
                lappend scan_blocks $inst
            }
        }
    }
    if {![llength $flops]} {
        fail "no scan flops in $design"
    }
    if {$design eq "rtu_top" && ![llength $tiles]} {
        fail "no rtu_tile instances in $design"
    }

    # SCAN ENABLE
    set flop_enables 0
    foreach inst $flops {
        set pin [$inst findITerm SE]
        lassign [held_by_scan_enable $pin 0] held text
        if {$held} {
            incr flop_enables
        } else {
            fail "se [$inst getName] ([[$inst getMaster] getName]): SE $text"
        }
    }
    set gate_enables 0
    set gate_ties 0
    foreach inst $clock_gates {
        set pin [$inst findITerm SE]
        lassign [held_by_scan_enable $pin 1] held text
        if {$held && $text eq "tie"} {
            incr gate_ties
        } elseif {$held} {
            incr gate_enables
        } else {
            fail "se [$inst getName] ([[$inst getMaster] getName]): SE $text"
        }
    }
    set tile_enables 0
    foreach inst $tiles {
        set pin [$inst findITerm scan_en]
        if {$pin eq "NULL"} {
            fail "tile [$inst getName]: no scan_en pin"
            continue
        }
        lassign [held_by_scan_enable $pin 0] held text
        if {$held} {
            incr tile_enables
        } else {
            fail "tile [$inst getName]: scan_en $text"
        }
    }

    # SCAN INPUT CONES
    # Each scan_in port may reach, through buffers and inverters, only the SI pins of scan flops and the scan_in pins
    # of blocks.
    set cones 0
    set cone_loads 0
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![string match scan_in* $port]} continue
        incr cones
        set loads 0
        set pending [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {$net eq "NULL"} {
                fail "cone $port: open net"
                continue
            }
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach other [$net getBTerms] {
                if {$other ne $bterm} {
                    fail "cone $port: reaches port [$other getName]"
                }
            }
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set inst [$pin getInst]
                set master [$inst getMaster]
                set name [$master getName]
                set input [[$pin getMTerm] getName]
                if {[string match SDF* $name] && $input eq "SI"} {
                    incr loads
                } elseif {[$master isBlock] && [string match scan_in* $input]} {
                    incr loads
                } elseif {[is_buffer $name] || [is_inverter $name]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend pending [$output getNet]
                        }
                    }
                } else {
                    fail "cone $port: reaches [pin_name $pin] ($name)"
                }
            }
        }
        if {!$loads} {
            fail "cone $port: reaches no scan input"
        }
        incr cone_loads $loads
    }
    if {!$cones} {
        fail "no scan_in ports in $design"
    }

    # CHAIN INPUTS
    # Every SI pin and every block's scan_in pin is driven, through buffers and inverters, by a chain source.
    set data_pins {}
    foreach inst $flops {
        lappend data_pins [$inst findITerm SI]
    }
    foreach inst $scan_blocks {
        foreach pin [$inst getITerms] {
            if {[string match scan_in* [[$pin getMTerm] getName]]} {
                lappend data_pins $pin
            }
        }
    }
    set chain_inputs 0
    foreach pin $data_pins {
        set trace [trace_back [$pin getNet]]
        if {[chain_source $trace]} {
            incr chain_inputs
        } else {
            fail "si [pin_name $pin] ([[[$pin getInst] getMaster] getName]): driven from [describe $trace]"
        }
    }

    return [list [llength $flops] $flop_enables [llength $clock_gates] $gate_enables $gate_ties [llength $tiles] \
        $tile_enables $cones $cone_loads [llength $data_pins] $chain_inputs]
}

# SUMMARY
set started [clock seconds]
if {[catch {run_check} counts]} {
    fail "check stopped: $counts"
    set counts {}
}
if {$printed > 200} {
    puts "FAIL [expr {$printed - 200}] more failures not printed"
}
set result [expr {$failures ? "FAIL" : "PASS"}]
if {[llength $counts]} {
    lassign $counts flops flop_enables gates gate_enables gate_ties tiles tile_enables cones cone_loads data_pins chain_inputs
    puts "SCAN ENABLE $design $result: $failures failures; SE from scan_en on $flop_enables of $flops scan flops,\
        $gate_enables + $gate_ties tied of $gates clock gates, scan_en on $tile_enables of $tiles tiles;\
        $cones scan_in cones reaching $cone_loads scan inputs; $chain_inputs of $data_pins SI and tile scan_in pins\
        fed by chain sources ([expr {[clock seconds] - $started}] s)"
} else {
    puts "SCAN ENABLE $design FAIL: $failures failures, the check did not finish"
}
if {$failures} {
    exit 1
}
