read_db $::env(SCAN_FAULT_SOURCE)
set block [ord::get_db_block]

source [file dirname [info script]]/first_flop.tcl

# FAULTS
# swap: the first flops of chains 0 and 1 exchange their SI nets, so each chain ends at the other's scan_out.
# scan_enable: the SE pin of the first flop of chain 2 is tied low, which the trace does not see.
switch $::env(SCAN_FAULT) {
    swap {
        set first [first_flop 0]
        set second [first_flop 1]
        set first_net [[$first findITerm SI] getNet]
        set second_net [[$second findITerm SI] getNet]
        [$first findITerm SI] disconnect
        [$second findITerm SI] disconnect
        [$first findITerm SI] connect $second_net
        [$second findITerm SI] connect $first_net
        puts "fault: SI of [$first getName] and [$second getName] swapped"
    }
    scan_enable {
        set flop [first_flop 2]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
        set low [odb::dbNet_create $block scan_fault_low]
        [$tie findITerm L] connect $low
        [$flop findITerm SE] disconnect
        [$flop findITerm SE] connect $low
        puts "fault: SE of [$flop getName] tied low"
    }
    default {
        utl::error FLW 61 "unknown fault $::env(SCAN_FAULT)"
    }
}

write_db $::env(SCAN_FAULT_DB)
