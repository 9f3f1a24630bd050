source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/rtu_top/setup.tcl
load_stage 2_1_floorplan $top_macros
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set tile_master [[ord::get_db] findMaster rtu_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set spine_bottom [expr {$core_bottom + $tile_height}]
set spine_top [expr {$spine_bottom + $spine}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# TILES
# Tiles 0 to 5 form the north row, mirrored so that their pins face the spine, and tiles 6 to 11 the south row.
# Tile 0 and tile 6 stand at the head of the spine. The row is packed against the east end.
foreach inst [instances_of rtu_tile] {
    regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    set column [expr {$index % 6}]
    set x [expr {$core_right - $east_end - (6 - $column) * $tile_width - (5 - $column) * $channel}]
    if {$index < 6} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation MX
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0
    }
}

# NODE BUFFER
# Four columns of two SRAMs. Each bank is a pair of columns whose pins, on the macro's west edge as drawn, face the
# register channel between them, so the west column of each pair is mirrored.
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
# Stacked SRAMs stand one M4 track apart. The rd_out[0] pin is 48 nm above the macro's lower edge, and abutted, it
# faces the M4 obstruction of the SRAM below at 48 nm, where wide metal needs 72 nm. No route to the pin can be clean.
set stack_gap 0.048
set columns [list [expr {$core_left + $sram_pin_clearance}]]
lappend columns [expr {[lindex $columns 0] + $sram_width + $register_channel}]
lappend columns [expr {[lindex $columns 1] + $sram_width + $bank_gap}]
lappend columns [expr {[lindex $columns 2] + $sram_width + $register_channel}]
foreach inst [instances_of fakeram_256x128] {
    regexp {g_bank\\?\[([0-9])\\?\].*g_macro\\?\[([0-9])\\?\]} [$inst getName] -> bank macro
    set column [expr {2 * $bank + $macro / 2}]
    set y [expr {$spine_middle - $sram_height - $stack_gap / 2 + ($macro % 2) * ($sram_height + $stack_gap)}]
    set orientation [expr {$column % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list [lindex $columns $column] $y] -orientation $orientation
}

# RAY STATE AND SPILL
# One column at the east end with the pins facing the east-end logic. A gap at the spine's middle carries the
# triangle link's wires under the column.
set x [expr {$core_right - $sram_pin_clearance - $sram_width}]
set y [expr {$spine_middle + $east_gap / 2}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of fakeram7_128x64]] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set y [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]] + $stack_gap}]
}
set y [expr {$spine_middle - $east_gap / 2}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of fakeram_256x64]] {
    set y [expr {$y - [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set y [expr {$y - $stack_gap}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# PLAIN CHANNELS
# The channels between tiles hold no cells.
foreach row_bottom [list $core_bottom $spine_top] {
    for {set column 0} {$column < 5} {incr column} {
        set x [expr {$core_right - $east_end - (5 - $column) * $tile_width - (5 - $column) * $channel}]
        odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_bottom] \
            [ord::microns_to_dbu [expr {$x + $channel}]] [ord::microns_to_dbu [expr {$row_bottom + $tile_height}]]
    }
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2.16 -halo_width_y 2.16

# TILE CLOCK GATES
# Each gate stands in the spine at its tile's clk pin, fixed, so that the gated branch is one short net.
proc free_spot {inst x y} {
    set block [ord::get_db_block]
    set site [ord::microns_to_dbu 0.054]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach row [$block getRows] {
        set origin [$row getOrigin]
        if {abs([lindex $origin 1] - $y) < $height / 2} {
            set y [lindex $origin 1]
            $inst setOrient [$row getOrient]
            break
        }
    }
    set x [expr {($x / $site) * $site}]
    set window [ord::microns_to_dbu 30]
    set neighbours {}
    foreach other [$block getInsts] {
        set box [$other getBBox]
        if {$other ne $inst && [$other isPlaced] && [$box yMin] < $y + $height && [$box yMax] > $y &&
                [$box xMax] > $x - $window && [$box xMin] < $x + $window} {
            lappend neighbours $box
        }
    }
    while {1} {
        set clear 1
        foreach box $neighbours {
            if {[$box xMin] < $x + $width && [$box xMax] > $x} {
                set clear 0
                break
            }
        }
        if {$clear} break
        incr x $site
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
set gap [ord::microns_to_dbu 2.7]
foreach inst [$block getInsts] {
    if {![string match ICGx4* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm GCLK] getNet]
    foreach pin [$clock_net getITerms] {
        if {[[$pin getInst] getMaster] ne $tile_master} continue
        set pin_box [$pin getBBox]
        set tile_box [[$pin getInst] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$tile_box yMin] > [ord::microns_to_dbu $spine_middle]} {
            set y [expr {[$tile_box yMin] - $gap - [[$inst getMaster] getHeight]}]
        } else {
            set y [expr {[$tile_box yMax] + $gap}]
        }
        free_spot $inst $x $y
    }
}

# PINS
# Scheduler on the north edge over the east end, the L1 on the west edge beside the node buffer, the triangle link on
# the east edge at the spine and the scan ports on the south edge under the east end.
set east_start [expr {$core_right - $east_end}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $east_start $core_right] \
    -pin_names [get_ports {sched_*}]
# The clock pin stands on the north edge over the channel nearest the die's middle, so that its wire drops down the
# channel to the trunk's root. Over the east end it took seven buffers and about 280 ps at SS to get there. The reset
# stands beside it: each region's first reset stage must take rst_n within the input budget and reach its region
# within the cycle, and from the east end the west region's stage stood 570 um from the pin and missed by 54.7 ps
# (top_route_9).
set die_middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set clock_channel ""
for {set column 0} {$column < 5} {incr column} {
    set x [expr {$core_right - $east_end - (5 - $column) * $tile_width - (5 - $column) * $channel}]
    if {$clock_channel eq "" || abs($x + $channel / 2 - $die_middle) < abs($clock_channel + $channel / 2 - $die_middle)} {
        set clock_channel $x
    }
}
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$clock_channel + 1.0}] \
    [expr {$clock_channel + $channel - 1.0}]] -pin_names [get_ports {clk rst_n}]
# The L1 pins are spread evenly down the west edge, seven M4 tracks apart and in bit order, with the request first.
# Left to the pin placer, the 512 fill data pins stood 0.096 um apart within 50 um, their input buffers lay 52 um
# from their pins on average, and each drove a long wire into its hold cells (top_route_9).
set l1_ports {}
foreach bus {l1_req_valid l1_req_ready l1_req_addr l1_req_tag l1_fill_valid l1_fill_tag l1_fill_data} {
    set bits {}
    foreach port [get_ports -quiet ${bus}*] {
        if {[regexp {^(.*)\[(\d+)\]$} [get_full_name $port] match base bit] && $base eq $bus} {
            lappend bits $bit
        }
    }
    set bits [lsort -integer -decreasing $bits]
    if {![llength $bits]} {
        lappend l1_ports $bus
    }
    foreach bit $bits {
        lappend l1_ports "$bus\[$bit\]"
    }
}
set l1_pitch [expr {7 * 0.048}]
set l1_top [expr {round(($spine_middle + [llength $l1_ports] * $l1_pitch / 2) / 0.048) * 0.048}]
foreach name $l1_ports index [lsearch -all $l1_ports *] {
    place_pin -pin_name $name -layer M4 -location [list 0.042 [expr {$l1_top - $index * $l1_pitch + 0.012}]] \
        -pin_size {0.084 0.024}
}
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$spine_bottom - 40}] [expr {$spine_top + 40}]] \
    -pin_names [get_ports {tri_*}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $east_start $core_right] \
    -pin_names [get_ports {scan_*}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

save_stage 2_2_macros
