# The timer has the database session's thread command in its own namespace only.
interp alias {} set_thread_count {} ::sta::set_thread_count
source $::env(PROJECT_DIR)/flow/common/setup.tcl
set level $::env(POWER_LEVEL)
set activity_dir $::env(POWER_ACTIVITY)
set results [open $::env(POWER_RESULTS) w]

proc stop {item detail} {
    puts "FAIL $item: $detail"
    exit 1
}

# VIEWS
# Power is taken at the typical corner. The top reads the tile's and the SRAMs' views for their pin loads, and
# their own power falls in the macro group, which is left out.
foreach lib [kit_libraries TT] {
    read_liberty $lib
}
if {$level eq "top"} {
    read_liberty $::env(TILE_LIB)
    foreach sram {fakeram_256x128 fakeram7_128x64 fakeram_256x64} {
        read_liberty $platform_dir/lib/NLDM/$sram.lib
    }
}

# NETLIST
# The Verilog netlist keeps the '/' of the flat names inside escaped names, which the SPEF below matches.
if {[catch {
    read_verilog $::env(POWER_NETLIST)
    link_design rtu_$level
} message]} {
    stop link $message
}
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$instance cell] name]]} {
        lappend unlinked [get_full_name $instance]
    }
}
if {[llength $unlinked]} {
    stop link "[llength $unlinked] instances without a timing view, such as [join [lrange $unlinked 0 4] {, }]"
}

# Every flop of the database must be in the netlist under the name that the activity files use.
set missing {}
set flops 0
set dump [open $::env(POWER_NETLIST_DUMP)]
foreach line [split [read $dump] \n] {
    lassign [split $line \t] kind instance pin
    if {$kind ne "flop"} continue
    incr flops
    if {[get_pins -quiet $instance/$pin] eq ""} {
        lappend missing $instance/$pin
    }
}
close $dump
if {!$flops || [llength $missing]} {
    stop names "[llength $missing] of $flops flip-flop outputs of the database are not in $::env(POWER_NETLIST),\
        such as [join [lrange $missing 0 2] {, }]"
}
puts "names: $flops flip-flop outputs of the database found in the netlist"

# CONSTRAINTS
set ::SIGNOFF_MODE func
sta::redirect_string_begin
read_sdc $project_dir/constraints/$design.sdc
set messages [sta::redirect_string_end]
set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
if {[llength $unmatched]} {
    stop constraints "names that match nothing: [join [lrange $unmatched 0 2] {; }]"
}

# PARASITICS
# Every name in the SPEF must match the netlist. A driver without a load has no wire, so it needs no parasitics:
# unused outputs and the tree's dummy loads.
sta::redirect_string_begin
read_spef $::env(POWER_SPEF)
set messages [sta::redirect_string_end]
set unmatched [regexp -all -inline -line {^.*(?:not found|not connected).*$} $messages]
if {[llength $unmatched]} {
    stop parasitics "[llength $unmatched] SPEF lines match nothing in the netlist, such as\
        [join [lrange $unmatched 0 2] {; }]"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> \
        count unannotated partial]} {
    stop parasitics "report_parasitic_annotation was not in the expected form"
}
set missing {}
foreach name [regexp -all -inline -line {^ \S+$} $unannotated] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq "" || [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
        lappend missing $name
    }
}
if {[llength $missing] || $partial > 0} {
    stop parasitics "[llength $missing] loaded drivers without parasitics and $partial partly annotated in\
        $::env(POWER_SPEF), such as [join [lrange $missing 0 4] {, }]"
}
set parasitics [expr {$::env(POWER_ESTIMATE) ? "placement estimate" : "extracted"}]
puts "parasitics: every loaded driver annotated from $::env(POWER_SPEF), $count drivers without a load"
puts $results "parasitics\t$parasitics"
set period [get_property [get_clocks clk] period]

# Runs report_power and returns the groups' totals in watts.
proc power_groups {} {
    sta::redirect_string_begin
    report_power -digits 6
    set report [sta::redirect_string_end]
    set groups {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
            stop power "no $group line in report_power"
        }
        dict set groups $group $total
    }
    return $groups
}

proc annotation {} {
    sta::redirect_string_begin
    report_activity_annotation
    set report [sta::redirect_string_end]
    if {![regexp -line {^vcd\s+(\d+)} $report -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $report -> rest]} {
        stop activity "no annotation counts in report_activity_annotation"
    }
    return [list $annotated $rest]
}

# TILE CLOCK GATES
# The gate behind each tile's clock pin, found through any buffers, since the clock tree renames and clones gates.
proc tile_gates {} {
    set gates {}
    foreach tile [get_cells -filter "ref_name == rtu_tile" *] {
        set pin [get_pins [get_full_name $tile]/clk]
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[string match ICG* $master]} {
                lappend gates $driver
                break
            }
            if {![regexp {^(BUF|HB|INV)} $master]} break
            set pin [get_pins [get_full_name $cell]/A]
        }
    }
    return $gates
}

# Every clock gate's enable must take its activity from the workload, directly or through logic. The top's clock tree
# puts clones of a gate on the original's enable net, so a net that lost its activity would stop every clone.
proc check_enables {job} {
    set gates 0
    set faults {}
    foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
        incr gates
        set origin [lindex [get_property [get_pins [get_full_name $cell]/ENA] activity] 2]
        if {$origin ni {vcd propagated constant}} {
            lappend faults "[get_full_name $cell] ($origin)"
        }
    }
    if {[llength $faults]} {
        stop activity "$job: [llength $faults] of $gates clock gate enables without workload activity, such as\
            [join [lrange $faults 0 4] {, }]"
    }
    return $gates
}

# JOBS
set jobs {}
set source [open $activity_dir/jobs.tsv]
foreach line [split [read $source] \n] {
    lassign [split $line \t] name job_level window fraction
    if {$job_level eq $level && $name in $::env(POWER_INSTANCES)} {
        lappend jobs [list $name $window $fraction]
    }
}
close $source
if {![llength $jobs]} {
    stop jobs "no jobs for $level"
}
if {$level eq "top"} {
    set gates [tile_gates]
    puts "gates: [llength $gates] tile clock gates, [join [lmap gate $gates {get_full_name $gate}] {, }]"
}

# A tile whose clock ran for part of a window is evaluated twice, with the clock running and with it stopped, and the
# two are weighted afterwards. OpenSTA takes the activity of the pins on the clock port's net from the clock's
# definition and ignores the VCD file there, so the stopped clock is a clock of 1 ms period.
foreach clock_state {running stopped} {
    if {$clock_state eq "stopped"} {
        create_clock -name clk -period 1e9 [get_ports clk]
    }
    foreach job $jobs {
        lassign $job name window fraction
        if {($clock_state eq "running" && $fraction == 0) || ($clock_state eq "stopped" && $fraction == 1)} {
            continue
        }
        set start [clock milliseconds]
        read_vcd -scope rtu_$level $activity_dir/$name.$window.vcd
        lassign [annotation] annotated rest
        set groups [power_groups]
        set gate_count [check_enables "$name $window"]
        puts $results [join [list power $name $window $clock_state $annotated $rest {*}$groups] \t]
        if {$level eq "top"} {
            foreach pin $gates {
                puts $results [join [list gate $name $window $clock_state [get_full_name $pin] \
                    {*}[get_property $pin activity]] \t]
            }
        }
        flush $results
        puts [format "%s %s clock %s: %.3f mW in %.0f s, %d clock gate enables from the workload" $name $window \
            $clock_state [expr {1e3 * ([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad])}] \
            [expr {([clock milliseconds] - $start) / 1000.0}] $gate_count]
    }
}
puts $results "period\t$period"
close $results
