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
puts "repair: [dict size $names] nets to route again: [lrange [dict keys $names] 0 19]"

# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched. That net loses its
# wires as well, and the route is run again.
proc unroute_nets {block names} {
    global_route -start_incremental
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
}

if {[dict size $names]} {
    unroute_nets $block [dict keys $names]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $build_dir/5_3_route_repair.drc.rpt -verbose 1} message]
        set messages [utl::teeStringEnd]
        if {!$failed} break
        set stuck {}
        foreach {match inst_name pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} \
                $messages] {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
            if {$inst eq "NULL"} continue
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ne "NULL"} {
                lappend stuck [$net getName]
            }
        }
        if {![llength $stuck] || $attempt >= 4} {
            utl::error FLW 34 "the repair route stopped: $message"
        }
        puts "repair: attempt $attempt stopped on pins without access, nets routed again: $stuck"
        unroute_nets $block $stuck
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
