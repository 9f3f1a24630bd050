source $::env(PROJECT_DIR)/flow/common/names.tcl
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# NAMES
# The final database keeps the flops' synthesis names, which name their RTL registers. The netlist and SPEF that the
# timer reads take the clean names that the final stage gives the flops after saving the database. The final stage's
# renaming is repeated here, so that each flop is listed under both names. On a database before the final stage the
# same steps give the names that the final stage would write.
free_port_names
free_instance_names 1
free_net_names
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        dict set registers $inst [$inst getName]
    }
}
free_instance_names
free_net_names

# ESTIMATE
# Without a routed level the netlist and placement parasitics are written from this copy. Fill and taps have no
# signal pin and stay out of the netlist. The divider is made '|', as in the final stage's SPEF, so that an estimate
# is read exactly like an extraction.
if {[info exists ::env(POWER_ESTIMATE_NETLIST)]} {
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal_pins 0
            foreach pin [$master getMTerms] {
                if {[$pin getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {!$signal_pins} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $::env(POWER_ESTIMATE_NETLIST)

    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
    foreach vt {L R SL} {
        dict for {group release} $releases {
            read_liberty $nldm/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$release
        }
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(POWER_ESTIMATE_SPEF)
    exec sed -i {1,20s@^\*DIVIDER /$@*DIVIDER |@} $::env(POWER_ESTIMATE_SPEF)
    if {[catch {exec grep -c {^\*DIVIDER |$} $::env(POWER_ESTIMATE_SPEF)}]} {
        puts "FAIL parasitics: no '|' divider in $::env(POWER_ESTIMATE_SPEF)"
        exit 1
    }
    puts "estimate: [llength [$block getInsts]] instances to $::env(POWER_ESTIMATE_NETLIST), placement parasitics to\
        $::env(POWER_ESTIMATE_SPEF)"
}

# NETS
set out [open $::env(POWER_NETLIST) w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[llength $pins]} {
        puts $out "net\t[$net getName]\t[join $pins \t]"
    }
}

# FLIP-FLOPS
# Each output with its net, under the netlist's name and the database's.
dict for {inst register} $registers {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set fields [list flop [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] $register]
            puts $out [join $fields \t]
        }
    }
}
close $out
puts "netlist: [dict size $registers] flip-flops"
