# The level above times the scan chains through a view's scan inputs in shift mode, so each of them must carry a
# setup and a hold check against the clock. A port missing from the view fails too.
proc check_view_scan_inputs {lib_file port_names} {
    set checks [dict create]
    set pin ""
    set stream [open $lib_file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            dict set checks $pin {}
        } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            dict lappend checks $pin $type
        }
    }
    close $stream

    set missing {}
    foreach port $port_names {
        if {![dict exists $checks $port]} {
            lappend missing "$port (no pin)"
            continue
        }
        foreach type {setup_rising hold_rising} {
            if {$type ni [dict get $checks $port]} {
                lappend missing "$port ($type)"
            }
        }
    }
    if {![llength $port_names] || [llength $missing]} {
        puts "Error: view [file tail $lib_file] lacks scan input checks: [lrange $missing 0 9]"
        return 0
    }
    puts "view [file tail $lib_file]: setup and hold checks on [llength $port_names] scan inputs"
    return 1
}
