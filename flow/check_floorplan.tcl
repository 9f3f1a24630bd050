set design $::env(DESIGN)
set project_dir $::env(PROJECT_DIR)
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc is_standard_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILL* [$master getName]]}]
}

proc script_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# LEVEL TARGETS
set die [$block getDieArea]
set core [$block getCoreArea]
if {$design eq "rtu_tile"} {
    set chains 4
    set top_layer M6
    set supply_layer M6
    set pin_layers {M3 M5}
    set pin_edges {* north}
} else {
    set chains 16
    set top_layer M7
    set supply_layer M9
    set pin_layers {M4 M5 M6 M7}
    set pin_edges {{sched_* clk rst_n} north l1_* west tri_* east scan_* south}
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[is_standard_cell $inst]} {
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {$design eq "rtu_tile"} {
    regexp {set utilization ([0-9.]+)} [script_text $project_dir/flow/rtu_tile/floorplan.tcl] -> setting
    result utilization_setting [expr {$setting == 0.58}] [format "the floorplan sizes the core for %.0f%%" [expr {$setting * 100}]]
    result utilization [expr {$utilization >= 0.50 && $utilization <= 0.75}] \
        [format "%.1f%% of the core (50 to 75%% allowed once placed)" [expr {$utilization * 100}]]
    set aspect [expr {double([$core dx]) / [$core dy]}]
    result near_square [expr {$aspect >= 0.95 && $aspect <= 1.05}] [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
} else {
    result utilization 1 [format "%.1f%% of the core outside the macros" [expr {$utilization * 100}]]
}

# THRESHOLD VOLTAGE
set share [expr {$cells ? double($slvt) / $cells : 0}]
result slvt_share [expr {$share <= 0.25}] [format "%d of %d cells are SLVT (%.1f%%, at most 25%%)" $slvt $cells [expr {$share * 100}]]

# PIN SIDES
proc pin_edge {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {patterns edge} $pin_edges {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    set edge [pin_edge $bterm]
    if {$edge ne $expected} {
        lappend misplaced "$name on $edge"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni $pin_layers} {
                lappend wrong_layer "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
result pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : "every signal pin on its interface's edge"}]
result pin_layers [expr {![llength $wrong_layer]}] \
    [expr {[llength $wrong_layer] ? [join [lrange $wrong_layer 0 9] {, }] : "every signal pin on $pin_layers"}]

# ROUTING LAYERS
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set too_high {}
foreach script [glob $project_dir/flow/$design/*.tcl] {
    foreach {line lowest highest} [regexp -all -inline {set_routing_layers -signal (M[0-9])-(M[0-9])} [script_text $script]] {
        if {[lsearch $layer_order $highest] > [lsearch $layer_order $top_layer]} {
            lappend too_high "[file tail $script]: $line"
        }
    }
}
result routing_layers [expr {![llength $too_high]}] \
    [expr {[llength $too_high] ? [join $too_high {; }] : "signals end at $top_layer in every stage"}]
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr {$supply_layers eq $supply_layer}] "supply pins on [expr {[llength $supply_layers] ? $supply_layers : {no layer}}]"

# MACROS AND KEEP-OUTS
proc boxes_overlap {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set outside {}
set overlapping {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend outside [$macro getName]
    }
    foreach other $macros {
        if {$other ne $macro && [boxes_overlap $box [$other getBBox]]} {
            lappend overlapping [$macro getName]
        }
    }
}
if {[llength $macros]} {
    result macros_legal [expr {![llength $outside] && ![llength $overlapping]}] \
        "[llength $macros] macros; outside the die: [llength $outside], overlapping: [llength $overlapping]"
    set covered {}
    foreach inst [$block getInsts] {
        if {![is_standard_cell $inst] || ![$inst isPlaced]} continue
        foreach macro $macros {
            if {[boxes_overlap [$inst getBBox] [$macro getBBox]]} {
                lappend covered [$inst getName]
            }
        }
    }
    result macro_keepout [expr {![llength $covered]}] "[llength $covered] cells over a macro"
}

if {$design eq "rtu_top"} {
    # Tile rows and plain channels
    set rows {}
    set orientations {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] ne "rtu_tile"} continue
        regexp {g_tile\\?\[([0-9]+)\\?\]} [$macro getName] -> index
        set row [expr {$index < 6 ? "north" : "south"}]
        set expected [expr {$index < 6 ? "MX" : "R0"}]
        if {[$macro getOrient] ne $expected} {
            lappend orientations "[$macro getName] is [$macro getOrient]"
        }
        dict lappend rows $row $macro
    }
    result tile_orientation [expr {![llength $orientations]}] \
        [expr {[llength $orientations] ? [join $orientations {, }] : "north row MX, south row R0, pins facing the spine"}]
    set channels {}
    set filled 0
    dict for {row tiles} $rows {
        set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
        foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
            set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
            lappend channels $gap
            foreach inst [$block getInsts] {
                if {![is_standard_cell $inst]} continue
                set box [$inst getBBox]
                if {[$box xMin] >= [[$west getBBox] xMax] && [$box xMax] <= [[$east getBBox] xMin] &&
                        [$box yMin] >= [[$west getBBox] yMin] && [$box yMax] <= [[$west getBBox] yMax]} {
                    incr filled
                }
            }
        }
    }
    set widest [tcl::mathfunc::max {*}$channels]
    result tile_channels [expr {$widest <= 10.0 && $filled == 0}] \
        [format "widest channel %.2f um (at most 10), %d cells in channels" $widest $filled]

    # SRAM pins facing their logic
    set facing {}
    foreach macro $macros {
        set name [[$macro getMaster] getName]
        if {![string match fakeram* $name]} continue
        set box [$macro getBBox]
        set pin_x 0
        foreach pin [$macro getITerms] {
            if {[$pin isInputSignal] || [$pin isOutputSignal]} {
                set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
                break
            }
        }
        set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
        if {$name eq "fakeram_256x128"} {
            set partner 0
            foreach other $macros {
                if {[[$other getMaster] getName] ne $name || $other eq $macro} continue
                set other_box [$other getBBox]
                set gap [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
                if {$gap > 0 && [um $gap] <= 25.0 && [$other_box yMin] == [$box yMin]} {
                    set partner 1
                }
            }
            if {!$partner} {
                lappend facing "[$macro getName] faces $side with no register channel and partner column there"
            }
        } elseif {$side ne "west"} {
            lappend facing "[$macro getName] faces $side, away from the east-end logic"
        }
    }
    result sram_orientation [expr {![llength $facing]}] \
        [expr {[llength $facing] ? [join $facing {; }] : "node-buffer pairs face their register channels, east SRAMs face west"}]
}

# SCAN CHAINS
# Each chain is followed from scan_in[i] through scan flops, buffers and, at the top, tile chains and lockup latches,
# to scan_out[i].
proc next_stop {net depth} {
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set mterm [[$pin getMTerm] getName]
        if {[string match SDF* $master] && $mterm eq "SI"} { return [list flop $inst] }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $mterm]} { return [list tile $pin] }
        if {[string match DLL* $master] && $mterm eq "D"} { return [list latch $inst] }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
    }
    if {$depth < 12} {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set stop [next_stop [$output getNet] [expr {$depth + 1}]]
                    if {[lindex $stop 0] ne "end"} {
                        return $stop
                    }
                }
            }
        }
    }
    return [list end {}]
}

set on_chain [dict create]
set lengths {}
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set flops 0
    set tiles 0
    while {1} {
        set stop [next_stop $net 0]
        set kind [lindex $stop 0]
        if {$kind eq "flop"} {
            set inst [lindex $stop 1]
            dict incr on_chain [$inst getName]
            incr flops
            set net [[$inst findITerm QN] getNet]
        } elseif {$kind eq "tile"} {
            set pin [lindex $stop 1]
            regexp {\[([0-9]+)\]} [[$pin getMTerm] getName] -> index
            set net [[[$pin getInst] findITerm "scan_out\[$index\]"] getNet]
            incr tiles
        } elseif {$kind eq "latch"} {
            set net [[[lindex $stop 1] findITerm Q] getNet]
        } elseif {$kind eq "port"} {
            if {[[lindex $stop 1] getName] ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends at [[lindex $stop 1] getName]"
            }
            break
        } else {
            lappend broken "chain $chain stops after $flops flops"
            break
        }
        if {$net eq "NULL"} {
            lappend broken "chain $chain has an open output after $flops flops"
            break
        }
    }
    lappend lengths $flops
    puts "chain $chain: $flops flops, $tiles tile chains"
}
set total 0
set twice 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr total
        if {[dict exists $on_chain [$inst getName]] && [dict get $on_chain [$inst getName]] > 1} {
            incr twice
        }
    }
}
set stitched [dict size $on_chain]
result scan_chains [expr {![llength $broken] && [llength $lengths] == $chains}] \
    [expr {[llength $broken] ? [join $broken {; }] : "$chains chains from scan_in to scan_out"}]
result scan_coverage [expr {$stitched == $total && $twice == 0 && $total > 0}] "$stitched of $total scan flops on a chain"
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result scan_balance [expr {$longest - $shortest <= 1}] "chains hold $shortest to $longest flops"
}
set unscanned {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL)} [[$inst getMaster] getName]]} {
        lappend unscanned [$inst getName]
    }
}
result scan_flops [expr {![llength $unscanned]}] "[llength $unscanned] flops without scan"

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
