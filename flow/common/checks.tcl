# Reads the level's constraints and stops on any name that matches nothing.
proc read_constraints {} {
    global project_dir design
    sta::redirect_string_begin
    read_sdc $project_dir/constraints/$design.sdc
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
    if {[llength $unmatched]} {
        utl::error FLW 10 "constraints name objects that do not exist: [join $unmatched {; }]"
    }
}

# Stops on an unconstrained endpoint, or only reports them when fatal is 0.
proc check_endpoints {{fatal 1}} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set messages [sta::redirect_string_end]
    if {[regexp {([0-9]+) unconstrained endpoints} $messages -> count] && $count > 0} {
        if {$fatal} {
            utl::error FLW 11 "$count unconstrained endpoints:\n$messages"
        }
        utl::warn FLW 14 "$count unconstrained endpoints:\n$messages"
        return
    }
    puts "check: no unconstrained endpoint"
}

# Every macro inside the core, on the manufacturing grid and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach macro $macros {
        set box [$macro getBBox]
        if {![$macro isPlaced]} {
            lappend faults "[$macro getName] is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$macro getName] is outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "[$macro getName] is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                    [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "[$macro getName] overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        utl::error FLW 12 "illegal macro placement: [join $faults {; }]"
    }
    puts "check: [llength $macros] macros placed legally"
}

# Every supply pin on its net. The grid itself is checked when it is built, before cells sit on the rails.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        utl::error FLW 13 "[llength $open] unconnected supply pins, such as [join [lrange $open 0 9] {, }]"
    }
    puts "check: every supply pin connected"
}
