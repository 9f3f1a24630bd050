set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set project_dir $::env(PROJECT_DIR)
set_thread_count $::env(THREADS)
source $project_dir/flow/common/checks.tcl

# VT FLAVOURS
# LVT comes first, so it gives the flops, the clock buffers, the ties and the taps.
set vt_flavours {L R SL}
set tap_cell TAPCELL_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc kit_libraries {corner} {
    global platform_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
        }
        lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

proc typical_copy {lib} {
    global build_dir
    file mkdir $build_dir/views
    set name [file rootname [file tail $lib]]
    set copy $build_dir/views/${name}_fast.lib
    set source [open $lib]
    set text [read $source]
    close $source
    set target [open $copy w]
    puts -nonewline $target [regsub {library\s*\(\s*([^) ]+)\s*\)} $text {library (\1_fast)}]
    close $target
    return $copy
}

# Reads the technology, the cells of every flavour and the macros' views at the slow and the fast corner, or at the
# one corner that CORNERS names. Each entry of macros is {lef slow_lib fast_lib}. A macro with one typical view is
# read at the fast corner from a renamed run-time copy, since OpenSTA keeps one library of a name.
proc read_views {macros} {
    global platform_dir vt_flavours
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [kit_libraries [dict get {slow SS typical TT fast FF} $corner]] {
            read_liberty -corner $corner $lib
        }
    }
    foreach macro $macros {
        lassign $macro lef slow_lib fast_lib
        read_lef $lef
        if {$slow_lib eq $fast_lib} {
            set fast_lib [typical_copy $fast_lib]
        }
        foreach corner $corners {
            read_liberty -corner $corner [dict get [list slow $slow_lib fast $fast_lib] $corner]
        }
    }
}

# Loads a saved stage with its constraints and wire models.
proc load_stage {stage macros} {
    global build_dir design project_dir platform_dir
    read_views $macros
    read_db $build_dir/$stage.odb
    read_constraints
    source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    puts "saved $build_dir/$stage.odb"
}

# Groups the failing setup endpoints by start and end register (bus bits folded) with their count, worst slack and
# deepest logic, so that a path can be traced to its module and pipeline stage.
proc report_failing_groups {file} {
    set groups [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack \
            -corner slow] {
        set slack [get_property $path_end slack]
        if {$slack >= 0} break
        set cells {}
        foreach point [get_property $path_end points] {
            set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
            if {$cell ni $cells} {
                lappend cells $cell
            }
        }
        set ends {}
        foreach side {startpoint endpoint} {
            set name [get_full_name [get_property $path_end $side]]
            lappend ends [regsub -all {\[[0-9]+\]} [regsub {/[^/]+$} $name ""] {[*]}]
        }
        set key [join $ends " -> "]
        lassign [expr {[dict exists $groups $key] ? [dict get $groups $key] : {0 0 0}}] count worst depth
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {max($depth, [llength $cells] - 1)}]]
    }
    set report [open $file w]
    puts $report [format "%8s %9s %6s  %s" endpoints "slack ps" depth "start -> end"]
    foreach entry [lsort -real -index 2 [lmap key [dict keys $groups] {list $key {*}[dict get $groups $key]}]] {
        lassign $entry key count worst depth
        puts $report [format "%8d %9.1f %6d  %s" $count $worst $depth $key]
    }
    close $report
}

proc report_stage {stage} {
    global build_dir
    set report $build_dir/$stage.rpt
    report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report
    report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_failing_groups $build_dir/$stage.paths.rpt
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "stage $stage: setup slack [format %.1f $setup_slack] ps, hold slack [format %.1f $hold_slack] ps"
}
