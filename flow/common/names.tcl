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

# Renames every instance whose name holds a backslash or a dollar sign. Scan stitching names each lockup latch after
# its tile, escapes included, and synthesis names each flop after its cell type ($_DFFE_PP_). The SPEF writer escapes
# both, but the Verilog writer drops the backslash and the timer's SPEF reader keeps the escaped dollar, so the pins of
# such instances would match no parasitics.
proc free_instance_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set clean [string map {"\\" "" "$" "_"} $name]
        if {$clean eq $name} continue
        if {[$block findInst $clean] ne "NULL"} {
            utl::error FLW 41 "cannot rename $name, since $clean exists"
        }
        $inst rename $clean
        incr renamed
    }
    puts "names: $renamed instances renamed without backslashes and dollar signs"
}

# Renames every net that shares its name with an instance. Verilog has one name space for both, so the netlist
# readers of Verilator and Yosys stop on such a pair.
proc free_net_names {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        if {[$block findNet ${name}_net] ne "NULL"} {
            utl::error FLW 42 "cannot rename net $name, since ${name}_net exists"
        }
        $net rename ${name}_net
        puts "names: net $name renamed ${name}_net, since an instance has its name"
    }
}
