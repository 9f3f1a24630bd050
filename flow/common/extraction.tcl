# PLAIN NAMES FOR THE SPEF
# The flat names hold '/', escaped brackets and dots, which the timer's SPEF reader splits or keeps escaped, so their
# parasitics would match no net or pin of this session. Every such net and instance takes a name made from its
# database id while a SPEF is written or read, so that a session that loads the same database gives the same names.
# A port's own net keeps the port's name. A net that shares its name with an instance is renamed too, since the
# reader takes the net's inner nodes (NET:N) for that instance's pins (STA-1652 on the top's early clock roots).
proc plain_names {} {
    set block [ord::get_db_block]
    set names {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {$name in [lmap port [$net getBTerms] {$port getName}]} continue
        if {[regexp {^[A-Za-z0-9_]+$} $name] && [$block findInst $name] eq "NULL"} continue
        set plain spef_net_[$net getId]
        if {[$block findNet $plain] ne "NULL"} {
            utl::error FLW 70 "net $name cannot be named $plain, since that net exists"
        }
        lappend names $net $name
        $net rename $plain
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^[A-Za-z0-9_]+$} $name]} continue
        set plain spef_inst_[$inst getId]
        if {[$block findInst $plain] ne "NULL"} {
            utl::error FLW 71 "instance $name cannot be named $plain, since that instance exists"
        }
        lappend names $inst $name
        $inst rename $plain
    }
    return $names
}

proc restore_names {names} {
    foreach {object name} $names {
        $object rename $name
    }
}

# EXTRACTION
# The kit has one set of extraction rules. Extraction rewrites the wires of the database that it reads and drops the
# router's patches, so a database that is still to be saved is extracted in a session of its own.
proc write_extracted_spef {file} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $file
}

# Reads a SPEF written under plain names into both corners and stops on any net or pin that it names and this
# session lacks, and on any driver of a routed net that is left without parasitics.
proc read_extracted_spef {file} {
    set names [plain_names]
    utl::teeStringBegin
    foreach corner [sta::scenes] {
        read_spef -corner $corner $file
    }
    set messages [utl::teeStringEnd]
    restore_names $names
    set unmatched [regexp -all -inline -line {^.*STA-[0-9]+.*$} $messages]
    if {[llength $unmatched]} {
        utl::error FLW 72 "the SPEF does not match the database: [join [lrange $unmatched 0 9] {; }]"
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set block [ord::get_db_block]
    set routed {}
    foreach line [lrange [split $report \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set port [$block findBTerm $name]
        if {$port ne "NULL"} {
            set net [$port getNet]
        } else {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                utl::error FLW 73 "unannotated driver $name is not found in the database"
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            lappend routed $name
        }
    }
    if {[llength $routed]} {
        utl::error FLW 74 "[llength $routed] drivers of routed nets have no parasitics, such as [lrange $routed 0 9]"
    }
    puts "extraction: [lindex [split $report \n] 0] None drives a routed net."
}
