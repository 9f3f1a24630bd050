read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# PORT NAMES
# A net that keeps a port's name after the port has moved to another net is written out as that port, and the netlist
# then shorts the two. Such a net is reported and renamed here, so that the simulation follows the database.
set misnamed {}
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        lappend misnamed [$bterm getName]
        $net rename "[$net getName]_misnamed"
        puts "trace: net [$bterm getName] is not connected to the port of that name"
    }
}

# NETLIST
# Taps have no pins and are left out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)

# SCAN ENABLE NETS
# The nets that scan_en reaches through buffers. An AND gate whose other input is one of them passes the chain while
# scan_en is high, as at the top's scan_out ports.
set scan_enable_nets [dict create]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable ne "NULL"} {
    set pending [list [$scan_enable getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $scan_enable_nets [$net getName]]} continue
        dict set scan_enable_nets [$net getName] 1
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
                lappend pending [[[$pin getInst] findITerm Y] getNet]
            }
        }
    }
}

proc gated_by_scan_enable {inst pin} {
    global scan_enable_nets
    foreach other [$inst getITerms] {
        if {$other eq $pin || ![$other isInputSignal]} continue
        set net [$other getNet]
        if {$net eq "NULL" || ![dict exists $scan_enable_nets [$net getName]]} {
            return 0
        }
    }
    return 1
}

# CHAIN TRACE
# Returns every chain stop that a net reaches through buffers, inverters and scan_en gates, each as
# {kind object inversions}: a scan flop's SI, a tile's scan_in, a lockup latch's D or a scan_out port. The depth
# only bounds the walk: the routed top has up to 19 repeaters between a chain's last gate and its scan_out port.
proc chain_stops {net inversions depth} {
    set stops {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [$inst getMaster]
        set name [$master getName]
        set mterm [[$pin getMTerm] getName]
        if {[string match SDF* $name] && $mterm eq "SI"} {
            lappend stops [list flop $inst $inversions]
        } elseif {[$master isBlock] && [string match scan_in* $mterm]} {
            lappend stops [list tile $pin $inversions]
        } elseif {[string match DLL* $name] && $mterm eq "D"} {
            lappend stops [list latch $inst $inversions]
        } elseif {$depth < 64 && [$pin isInputSignal] && ([regexp {^(BUF|HB|INV)} $name] ||
                ([regexp {^AND2} $name] && [gated_by_scan_enable $inst $pin]))} {
            set through [expr {[string match INV* $name] ? $inversions + 1 : $inversions}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stops {*}[chain_stops [$output getNet] $through [expr {$depth + 1}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend stops [list port $bterm $inversions]
        }
    }
    return $stops
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}

set visits [dict create]
set entries {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set inversions 0
    set latches 0
    set tiles {}
    set end ""
    set fault ""
    while {$fault eq "" && $end eq ""} {
        if {$net eq "NULL"} {
            set fault "open net after $flops flops"
            break
        }
        set stops [chain_stops $net 0 0]
        if {[llength $stops] == 0} {
            set fault "no scan input or scan_out after $flops flops (net [$net getName])"
            break
        }
        if {[llength $stops] > 1} {
            set fault "net [$net getName] reaches [llength $stops] scan inputs after $flops flops"
            break
        }
        lassign [lindex $stops 0] kind object through
        incr inversions $through
        switch $kind {
            flop {
                if {[dict exists $visits [$object getName]]} {
                    set fault "[$object getName] reached a second time"
                    break
                }
                dict set visits [$object getName] $chain
                incr flops
                incr inversions
                set net [[$object findITerm QN] getNet]
            }
            tile {
                set inst [$object getInst]
                regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> index
                lappend tiles [list [$inst getName] $index]
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            }
            latch {
                incr latches
                set net [[$object findITerm Q] getNet]
            }
            port {
                set end [$object getName]
            }
        }
    }
    set tile_text [join [lmap entry $tiles {format {[%s, %d]} [json_string [lindex $entry 0]] [lindex $entry 1]}] {, }]
    lappend entries [format {{"chain": %d, "end": %s, "flops": %d, "inversions": %d, "latches": %d, "tiles": [%s], "fault": %s}} \
        $chain [json_string $end] $flops $inversions $latches $tile_text [json_string $fault]]
    puts "trace: chain $chain: $flops flops, [llength $tiles] tile chains, $latches latches, $inversions inversions, end '$end' $fault"
}

set total 0
set tile_instances {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
        incr total
    } elseif {[$master isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
        lappend tile_instances [json_string [$inst getName]]
    }
}

set out [open $::env(SCAN_CHAINS) w]
set misnamed_text [join [lmap name $misnamed {json_string $name}] {, }]
puts $out [format "{\"design\": %s, \"scan_flops\": %d, \"on_chain\": %d, \"misnamed\": \[%s\], \"tiles\": \[%s\],\n\"chains\": \[\n  %s\n\]}" \
    [json_string [$block getName]] $total [dict size $visits] $misnamed_text [join $tile_instances {, }] [join $entries ",\n  "]]
close $out
