# Netlist view check

set design $::env(VIEW_DESIGN)
set netlist $::env(VIEW_NETLIST)
set misses {}

# Ports of the interface document's Ports table
set handle [open $::env(VIEW_INTERFACE)]
set text [read $handle]
close $handle
if {![regexp {\nPorts\n=+\n(.*?)\n[^\n]+\n=+\n} $text -> section]} {
    puts "FAIL: $::env(VIEW_INTERFACE) has no Ports section"
    exit 1
}
set expected {}
foreach {row name direction width} [regexp -all -inline -line {^\s*\* - ``(\w+)``\n\s*- (in|out)\n\s*- (\d+)$} $section] {
    dict set expected $name [list [expr {$direction eq "in" ? "input" : "output"}] $width]
}
if {![dict size $expected]} {
    puts "FAIL: no port rows in the Ports section of $::env(VIEW_INTERFACE)"
    exit 1
}
puts "check_view_netlist: [dict size $expected] ports in $::env(VIEW_INTERFACE)"

# Read the cell and macro libraries, then the netlist
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
if {![file exists $netlist]} {
    puts "FAIL: $netlist does not exist"
    exit 1
}
read_verilog $netlist
if {[catch {link_design $design} message] || ![llength [get_cells *]]} {
    puts "FAIL: link_design $design: $message"
    exit 1
}

# Count instances without a library cell
set count 0
set unresolved {}
foreach inst [get_cells *] {
    incr count
    if {[[$inst cell] liberty_cell] eq "NULL"} {
        dict incr unresolved [get_property $inst ref_name]
    }
}
puts "check_view_netlist: linked $design, $count instances"
dict for {cell number} $unresolved {
    lappend misses "$number instances of $cell, which no library holds"
}

# Compare the ports, bit by bit
set found {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit]} {
        lappend misses "port $name has an unexpected name"
        continue
    }
    dict lappend found $base [list $bit [get_property $port direction]]
}
dict for {name bits} $found {
    if {![dict exists $expected $name]} {
        lappend misses "port $name ([llength $bits] bits) is not in the interface"
        continue
    }
    lassign [dict get $expected $name] direction width
    set indices [lsort -integer [lmap entry $bits { expr {[lindex $entry 0] eq "" ? 0 : [lindex $entry 0]} }]]
    set directions [lsort -unique [lmap entry $bits { lindex $entry 1 }]]
    set range {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend range $bit
    }
    if {$width == 1 && [lindex $bits 0 0] ne ""} {
        lappend misses "port $name is a bus, the interface has one bit"
    } elseif {$indices ne $range} {
        lappend misses "port $name has bits [lindex $indices 0] to [lindex $indices end] ([llength $indices]), the interface has $width"
    }
    if {$directions ne [list $direction]} {
        lappend misses "port $name is [join $directions /], the interface has $direction"
    }
}
dict for {name entry} $expected {
    if {![dict exists $found $name]} {
        lappend misses "port $name is missing"
    }
}
puts "check_view_netlist: [llength [get_ports *]] port bits in [dict size $found] ports"

foreach miss $misses {
    puts "FAIL: $miss"
}
if {[llength $misses]} {
    puts "check_view_netlist: [llength $misses] misses in $netlist"
    exit 1
}
puts "PASS: $netlist links with every cell and macro and has exactly the ports of the interface"
