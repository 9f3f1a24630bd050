set design $::env(DESIGN)
set lef $::env(HANDOFF_DIR)/$design.lef
read_db $::env(BUILD_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $lef

# READ BACK
# The abstract is read as a library beside the database, so its outline and signal pins can be compared with the
# block's.
read_lef -library $lef
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "Error: $lef has no macro $design"
    exit 1
}
set die [$block getDieArea]
set faults {}
if {![$master isBlock]} {
    lappend faults "$design is not of class BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend faults "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
}

# PINS
set lef_pins {}
set supplies {}
foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
        lappend supplies [$pin getSigType]
    } else {
        lappend lef_pins [$pin getName]
    }
}
set block_pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend block_pins [$term getName]
    }
}
set lef_pins [lsort $lef_pins]
set block_pins [lsort $block_pins]
if {$lef_pins ne $block_pins} {
    set extra [lmap name $lef_pins {expr {$name in $block_pins ? [continue] : $name}}]
    set lost [lmap name $block_pins {expr {$name in $lef_pins ? [continue] : $name}}]
    if {[llength $extra]} {
        lappend faults "[llength $extra] pins that the block lacks: [lrange $extra 0 9]"
    }
    if {[llength $lost]} {
        lappend faults "[llength $lost] of the block's pins missing: [lrange $lost 0 9]"
    }
}
foreach use {POWER GROUND} {
    if {$use ni $supplies} {
        lappend faults "no $use pin"
    }
}

foreach fault $faults {
    puts "Error: $lef: $fault"
}
if {[llength $faults]} {
    exit 1
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts "lef: $design [expr {double([$master getWidth]) / $micron}] x [expr {double([$master getHeight]) / $micron}] um, [llength $lef_pins] signal pins, [llength $supplies] supply pins"
