set design $::env(DESIGN)
set lib_file $::env(LIB)
set netlist $::env(NETLIST)

# NETLIST PORTS
# The port declarations that follow the level's module header, bit by bit. The scan stops at the first wire or
# instance.
set source [open $netlist]
set header ""
while {[gets $source line] >= 0 && ![regexp "^module $design " $line]} {}
append header $line
while {![string match *)\;* $line] && [gets $source line] >= 0} {
    append header $line
}
set ports {}
set buses {}
while {[gets $source line] >= 0} {
    if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction range left right name]} {
        if {[string trim $line] eq ""} continue
        break
    }
    if {$range ne ""} {
        lappend buses $name
        for {set bit [expr {min($left, $right)}]} {$bit <= max($left, $right)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    } else {
        dict set ports $name $direction
    }
}
close $source
set declared [expr {[llength $buses] + [llength [lsearch -all -inline -not [dict keys $ports] {*\[*}]]}]
set listed [llength [regexp -all -inline {[^\s(),;]+} [regsub "^module $design" $header ""]]]
if {!$declared || $declared != $listed} {
    puts "Error: $netlist: $listed ports in the header of $design, $declared declared"
    exit 1
}

# LIBERTY
read_liberty $lib_file
set cells [get_lib_cells */*]
puts "liberty: $lib_file has [llength $cells] cells"
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design} {
    puts "Error: $lib_file has cells [get_name $cells], expected only $design"
    exit 1
}

# PINS AGAINST THE NETLIST
set faults {}
set found {}
foreach pin [get_lib_pins */$design/*] {
    set name [get_name $pin]
    if {$name in $buses} continue
    lappend found $name
    if {![dict exists $ports $name]} {
        lappend faults "pin $name is not a port of the netlist"
    } elseif {[get_property $pin direction] ne [dict get $ports $name]} {
        lappend faults "pin $name is [get_property $pin direction] in the model, [dict get $ports $name] in the netlist"
    }
}
dict for {name direction} $ports {
    if {$name ni $found} {
        lappend faults "port $name has no pin"
    }
}
foreach fault [lrange $faults 0 19] {
    puts "Error: $lib_file: $fault"
}
if {[llength $faults]} {
    puts "Error: $lib_file: [llength $faults] faults"
    exit 1
}
puts "liberty: $design has [llength $found] pins, as the netlist has ports"
