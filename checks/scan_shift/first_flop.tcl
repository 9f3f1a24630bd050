# First scan flop of a chain, past the port buffers.
proc first_flop {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next NULL
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$pin getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[$pin isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    utl::error FLW 60 "no scan flop found behind scan_in\[$chain\]"
}
