# Port buffers beside the port registers

# Put each port buffer between its pin and its register, release the
# registers to detailed placement, then stitch the scan chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach entry $::port_registers {
    lassign $entry port_name register_name
    set register [$block findInst $register_name]
    lassign [$register getLocation] register_x register_y
    set net [[$block findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $register || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
        $inst setLocation [$core xMin] $register_y
        $inst setPlacementStatus PLACED
        incr moved
    }
    $register setPlacementStatus PLACED
}
puts "port buffers: $moved moved beside their registers"

source [file join [file dirname [info script]] scan_stitch.tcl]
