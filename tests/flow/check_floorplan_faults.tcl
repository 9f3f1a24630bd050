read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# MUTATIONS
if {$::env(FAULT) eq "pin_side"} {
    set pin [lindex [[$block findBTerm busy] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer 0 0 $width $height
    puts "fault: busy moved to the south-west corner"
} elseif {$::env(FAULT) eq "open_chain"} {
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            [$inst findITerm SI] disconnect
            puts "fault: SI of [$inst getName] disconnected"
            break
        }
    }
}

write_db $::env(CHECK_DB)
