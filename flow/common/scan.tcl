# Swaps every positive-edge flop for the scan flop of the same drive and flavour, joins its SE to scan_en, and opens
# the clock gates that synthesis tied off. The kit has no scan_replace, so the swap is done on the database.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^ICGx.*_ASAP7_75t_} $name]} {
            set enable_pin [$inst findITerm SE]
            set enable_net [$enable_pin getNet]
            if {$enable_net eq "NULL" || [net_driven_by_tie $enable_net]} {
                $enable_pin disconnect
                $enable_pin connect $scan_enable
            }
            continue
        }
        if {![regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(.+)$} $name -> edge drive flavour]} {
            if {[regexp {^(DFF|DHL|DLL)} $name]} {
                lappend kept "[$inst getName] ($name)"
            }
            continue
        }
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        set inst_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        foreach pin {D CLK QN} net $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    if {[llength $kept]} {
        utl::error FLW 1 "scan: sequential cells without a scan twin: [join $kept {, }]"
    }
    remove_floating_ties
}

proc net_driven_by_tie {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc remove_floating_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal]} continue
            set net [$pin getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
}

proc flop_location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Orders the flops of one stripe so that the chain leaves the spine edge, runs away from it on the stripe's west
# half and comes back on its east half, row band by row band. The spine edge is north when toward_north is 1.
proc order_stripe {flops band toward_north} {
    set xs [lsort -integer [lmap inst $flops {lindex [flop_location $inst] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set outward {}
    set inward {}
    foreach inst $flops {
        lassign [flop_location $inst] x y
        set key [expr {$toward_north ? -$y : $y}]
        set row [expr {$key / $band}]
        if {$x < $middle} {
            lappend outward [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        } else {
            lappend inward [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $inst]
        }
    }
    set order {}
    foreach half [list $outward $inward] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# Splits the given flops into chains of equal length by x and stitches each from scan_in[i] to scan_out[i]. SDFH has
# only QN, so every chain inverts at each stage; the shift test allows for it.
proc stitch_scan_chains {flops chains toward_north buffer_master} {
    set block [ord::get_db_block]
    set sorted [lsort -integer -index 0 [lmap inst $flops {list [lindex [flop_location $inst] 0] $inst}]]
    set total [llength $sorted]
    set band [expr {int(5.4 * [$block getDbUnitsPerMicron])}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set stripe [lmap entry [lrange $sorted $first $last] {lindex $entry 1}]
        set order [order_stripe $stripe $band $toward_north]
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        drive_scan_out $chain $previous [lindex $order end] $buffer_master
        puts "scan: chain $chain has [llength $order] flops"
    }
}

proc output_net {inst pin_name} {
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin_name"]
        $pin connect $net
    }
    return $net
}

# The RTL ties scan_out low, possibly on one net for all chains. Each port gets a net of its own, driven by a buffer
# beside the chain's last stage, and the tie's driver is removed once nothing reads it.
proc drive_scan_out {chain net last buffer_master} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $port connect $port_net
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        set readers 0
        foreach pin [$old_net getITerms] {
            if {[$pin isInputSignal]} {
                incr readers
            }
        }
        if {!$readers} {
            foreach pin [$old_net getITerms] {
                if {[regexp {^(BUF|TIE)} [[[$pin getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$pin getInst]
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    remove_floating_ties
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Stitches the top's chains: from scan_in[i] through a share of the tiles' own chains, each followed by a lockup
# latch on its tile's clock, then through a share of the top's flops by x to scan_out[i]. The chain ends on a top
# flop, since a lockup latch there would launch scan_out on the falling edge in functional mode. tile_chains lists
# {instance chain}.
proc stitch_top_chains {flops chains tile_chains buffer_master latch_master} {
    set block [ord::get_db_block]
    set sorted [lsort -integer -index 0 [lmap inst $flops {list [lindex [flop_location $inst] 0] $inst}]]
    set total [llength $sorted]
    set band [expr {int(5.4 * [$block getDbUnitsPerMicron])}]
    set latch [[ord::get_db] findMaster $latch_master]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set share [expr {[llength $tile_chains] / $chains}]
        foreach entry [lrange $tile_chains [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]] {
            lassign $entry tile index
            set scan_input [$tile findITerm "scan_in\[$index\]"]
            $scan_input disconnect
            $scan_input connect $previous
            set tile_output [output_net $tile "scan_out\[$index\]"]
            set lockup [odb::dbInst_create $block $latch "scan_lockup_[string map {[ _ ] _ . _} [$tile getName]]_$index"]
            [$lockup findITerm D] connect $tile_output
            [$lockup findITerm CLK] connect [[$tile findITerm clk] getNet]
            set previous [output_net $lockup Q]
            set pin_box [[$tile findITerm "scan_out\[$index\]"] getBBox]
            $lockup setLocation [$pin_box xMin] [$pin_box yMin]
            $lockup setPlacementStatus PLACED
        }

        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set stripe [lmap entry [lrange $sorted $first $last] {lindex $entry 1}]
        set order [order_stripe $stripe $band 0]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        set last_inst [lindex $order end]
        drive_scan_out $chain $previous $last_inst $buffer_master
        puts "scan: chain $chain has [llength $order] flops and $share tile chains"
    }
    remove_floating_ties
}
