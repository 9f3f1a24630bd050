# Renames every net that carries a port's name without being that port's net. Scan stitching moves a port to a
# new net and can leave the old one, still driving other ports, under the port's name, which write_verilog would
# then join to the port.
proc free_port_names {} {
    set block [ord::get_db_block]
    foreach port [$block getBTerms] {
        set net [$block findNet [$port getName]]
        if {$net eq "NULL" || $net eq [$port getNet]} continue
        set name "[regsub -all {[\[\]]} [$port getName] _]former"
        puts "names: net [$net getName] renamed $name, since port [$port getName] is on [[$port getNet] getName]"
        $net rename $name
    }
}

# Renames every instance whose name holds a backslash, a dollar sign, a bracket or a dot. Scan stitching names each
# lockup latch after its tile, escapes included, and synthesis names cells after generate blocks and register bits
# (g_scale_child[1].g_scale_axis[0] and ended[2]$_SDFFE_PP0P_). The SPEF writer escapes these characters, and the
# timer's SPEF reader keeps the escapes of a dot or an inner bracket, so those pins would match no parasitics.
proc clean_name {name} {
    return [string map {"\\" "" "$" "_" "[" "_" "]" "_" "." "_"} $name]
}

# A flop that synthesis named after its register bit, which is how sign-off pairs it with the RTL's register.
proc synthesis_register {inst} {
    return [expr {[[$inst getMaster] isSequential] && [regexp {\$_[A-Z0-9_]+_$} [$inst getName]]}]
}

# With keep_registers such flops keep their names. Once they were renamed, sign-off's rtl check found no partner for
# 206 of the box tester's registers.
proc free_instance_names {{keep_registers 0}} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        if {$keep_registers && [synthesis_register $inst]} continue
        set name [$inst getName]
        set clean [clean_name $name]
        if {$clean eq $name} continue
        if {[$block findInst $clean] ne "NULL"} {
            utl::error FLW 41 "cannot rename $name, since $clean exists"
        }
        $inst rename $clean
        incr renamed
    }
    puts "names: $renamed instances renamed"
}

# Renames every net that is not a port's and whose name holds those characters or is an instance's. Verilog has one
# name space for nets and instances, so the netlist readers of Verilator and Yosys stop on such a pair.
proc free_net_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[llength [$net getBTerms]]} continue
        set clean [clean_name $name]
        if {[$block findInst $clean] ne "NULL"} {
            set clean ${clean}_net
        }
        if {$clean eq $name} continue
        if {[$block findNet $clean] ne "NULL"} {
            utl::error FLW 42 "cannot rename net $name, since $clean exists"
        }
        $net rename $clean
        incr renamed
    }
    puts "names: $renamed nets renamed"
}
