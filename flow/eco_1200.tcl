# SLVT port registers

# Give each ingress register and the s_axis_tready register the SLVT flop of
# its size, whose setup time at the slow corner is about 15 ps under the RVT
# flop's. The footprint is the same, so the routing stands. Earlier repairs
# size these registers for area and would take the change back.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach bterm [$block getBTerms] {
    if {![string match s_axis_* [$bterm getName]]} continue
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDF} $master]} {
                regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_SL} fast_master
                if {$fast_master ne $master} {
                    $inst swapMaster [$db findMaster $fast_master]
                    incr swapped
                }
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && $other ne $iterm} {
                        lappend pending [$other getNet]
                    }
                }
            }
        }
    }
}
puts "port registers: $swapped swapped to SLVT"
