# ROUTER VIOLATIONS
# The signal nets named in the router's last report lose their wires and are routed again, with their guides from an
# incremental global route. Every other wire stays as it is.
set block [ord::get_db_block]
set report [open $build_dir/5_2_route.drc.rpt]
set names [dict create]
foreach line [split [read $report] \n] {
    foreach {match name} [regexp -all -inline {net:([^ ]+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set names $name 1
        }
    }
}
close $report
# Nets that the level's own repairs changed before this script
if {[info exists changed_nets]} {
    foreach name $changed_nets {
        dict set names $name 1
    }
}

# The router can stop on a pin without an access point (DRT-1231), on a net that was not touched. A second
# detailed_route in the same session would route the whole block again from its guides, so the stage starts again
# in a new session, in which the nets on those pins lose their wires too (REPAIR_ACCESS_PINS). After three starts,
# or when the same pins stop it again, the route is kept as it was.
set access_pins {}
if {[info exists ::env(REPAIR_ACCESS_PINS)]} {
    set access_pins $::env(REPAIR_ACCESS_PINS)
}
# The router prints the database's names, escaped brackets included.
foreach pin $access_pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set names [[$iterm getNet] getName] 1
    }
}
puts "repair: [dict size $names] nets to route again: [lrange [dict keys $names] 0 19]"
if {[dict size $names]} {
    global_route -start_incremental
    foreach name [dict keys $names] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/5_3_route_repair.drc.rpt -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {$failed} {
        set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages] {
            set pin
        }]
        set new_pins [lmap pin $pins {
            if {$pin in $access_pins} continue
            set pin
        }]
        set starts [expr {[info exists ::env(REPAIR_STARTS)] ? $::env(REPAIR_STARTS) : 1}]
        if {[llength $new_pins] && $starts < 3} {
            utl::warn FLW 35 "the repair route stopped ($message) on pins without access: $new_pins; the stage\
                starts again"
            set ::env(REPAIR_ACCESS_PINS) [concat $access_pins $new_pins]
            set ::env(REPAIR_STARTS) [expr {$starts + 1}]
            exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
                $project_dir/flow/$design/route_repair.tcl >@ stdout 2>@ stderr
            exit 0
        }
        utl::warn FLW 34 "the repair route stopped ($message, pins without access: $pins), so the route is kept as it was"
        file copy -force $build_dir/5_2_route.odb $build_dir/5_3_route_repair.odb
        exit 0
    }
}

set violations [expr {[dict size $names] ? [detailed_route_num_drvs] : 0}]
puts "repair: $violations router violations"
if {$violations} {
    utl::warn FLW 32 "the router left $violations violations, listed in $build_dir/5_3_route_repair.drc.rpt"
}
if {![design_is_routed -verbose]} {
    utl::error FLW 33 "unrouted nets after the repair"
}
save_stage 5_3_route_repair
