read_db $::env(SCAN_ENABLE_FAULT_SOURCE)
set block [ord::get_db_block]

source [file dirname [info script]]/../scan_shift/first_flop.tcl

# A functional net: the D net of a scan flop, driven by a logic gate rather than a flop, latch, buffer or tie.
proc logic_net {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} continue
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && ![regexp {^(SDF|DFF|DLL|DHL|BUF|HB|INV|TIE)} [[[$pin getInst] getMaster] getName]]} {
                return $net
            }
        }
    }
    utl::error FLW 65 "no scan flop with a logic gate on its D net"
}

proc reconnect {pin net} {
    $pin disconnect
    $pin connect $net
}

# FAULTS
# Each fault prints the line that the check must then print.
# scan_enable: SE of the first flop of chain 2 moves to a functional net.
# clock_gate: SE of the first clock gate moves to a functional net.
# scan_in_load: D of the first flop of chain 1 moves to the scan_in[1] port net.
# scan_data: SI of the first flop of chain 3 moves to a functional net.
switch $::env(SCAN_ENABLE_FAULT) {
    scan_enable {
        set flop [first_flop 2]
        set net [logic_net]
        reconnect [$flop findITerm SE] $net
        puts "fault: SE of [$flop getName] on [$net getName]"
        puts "expect: FAIL se [$flop getName] ("
    }
    clock_gate {
        set gate NULL
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set gate $inst
                break
            }
        }
        if {$gate eq "NULL"} {
            utl::error FLW 63 "no clock gate in [$block getName]"
        }
        set net [logic_net]
        reconnect [$gate findITerm SE] $net
        puts "fault: SE of [$gate getName] on [$net getName]"
        puts "expect: FAIL se [$gate getName] ("
    }
    scan_in_load {
        set flop [first_flop 1]
        reconnect [$flop findITerm D] [[$block findBTerm "scan_in\[1\]"] getNet]
        puts "fault: D of [$flop getName] on the scan_in\[1\] net"
        puts "expect: FAIL cone scan_in\[1\]: reaches [$flop getName]/D ("
    }
    scan_data {
        set flop [first_flop 3]
        set net [logic_net]
        reconnect [$flop findITerm SI] $net
        puts "fault: SI of [$flop getName] on [$net getName]"
        puts "expect: FAIL si [$flop getName]/SI ("
    }
    default {
        utl::error FLW 64 "unknown fault $::env(SCAN_ENABLE_FAULT)"
    }
}

write_db $::env(SCAN_ENABLE_FAULT_DB)
