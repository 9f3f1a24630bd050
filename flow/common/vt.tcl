# Swaps SLVT cells back to LVT, those with the most setup slack first, until SLVT is at most the given share of the
# standard cells. A cell is swapped only while its slack exceeds the margin, so no path is pushed below it.
proc limit_slvt {share margin} {
    set cells 0
    set slvt {}
    foreach cell [get_cells *] {
        set name [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_* $name] || [string match TAPCELL* $name]} continue
        incr cells
        if {[string match *_SL $name]} {
            lappend slvt $cell
        }
    }
    set excess [expr {[llength $slvt] - int($share * $cells)}]
    puts [format "vt: %d of %d cells are SLVT, %d over %.0f%%" [llength $slvt] $cells [expr {max($excess, 0)}] [expr {$share * 100}]]
    if {$excess <= 0} {
        return
    }

    set ranked {}
    foreach cell $slvt {
        set slack 1e30
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack $cell]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        lassign $entry slack cell
        if {$swapped >= $excess || $slack < $margin} break
        set name [get_property $cell ref_name]
        replace_cell $cell [string range $name 0 end-2]L
        incr swapped
    }
    set remaining 0
    foreach cell $slvt {
        if {[string match *_SL [get_property $cell ref_name]]} {
            incr remaining
        }
    }
    puts "vt: $swapped SLVT cells swapped to LVT, $remaining SLVT left"
    if {$remaining > int($share * $cells)} {
        utl::warn FLW 20 "vt: SLVT stays [expr {$remaining - int($share * $cells)}] cells over [expr {$share * 100}]%"
    }
}
