# Threshold swaps on the routed database

# Each swap keeps the cell's footprint and pins, so the routing stands.
read_db $::env(SWAPS_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set handle [open $::env(SWAPS_FILE)]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] != 2} continue
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "swaps: no instance $name"
    }
    $inst swapMaster [$db findMaster $master]
    incr count
}
close $handle
puts "swaps: $count applied"
write_db $::env(SWAPS_OUT)
