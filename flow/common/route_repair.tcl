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

# The router can stop on a pin without an access point (DRT-1231), on a net that was not touched. A second
# detailed_route in the same session then routes the whole block again from its guides, so the stage keeps the
# route as it was and says so.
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
