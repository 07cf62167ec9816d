# Timing ECO steps of the 1,200 MHz grade

# Ingress registers and the s_axis_tready register, found from their ports
# through buffers and inverters
proc port_register_insts {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match s_axis_* [$bterm getName]]} continue
        set pending [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^SDF} $master]} {
                    dict set found [$inst getName] $inst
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
    return [dict values $found]
}

# Read the functional constraints again, now that the parasitics are
# extracted, so that the port budgets refer to the register that sign-off
# picks for the mean clock arrival. Read before the extraction they referred
# to another, and the ingress hold read 13 ps above sign-off's (run r26).
read_sdc -mode func $::env(ECO_SDC_FUNC)

# Give each port register the SLVT flop of its size, whose setup time at the
# slow corner is about 15 ps under the RVT flop's. The footprint is the same,
# so the routing stands. Earlier repairs size these registers for area and
# may have taken the change back.
set swapped 0
foreach inst [port_register_insts] {
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_SL} fast_master
    if {$fast_master ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $fast_master]
        incr swapped
    }
}
puts "port registers: $swapped swapped to SLVT"

# Free the kit's delay cells in every threshold for hold repair. The ingress
# paths need 5 to 10 ps more delay at FF with about 30 ps of setup in hand at
# SS, which the RVT cells' steps (16 to 41 ps at FF, twice that at SS) and a
# BUFx2 often overshoot. The SLVT cells cost about 1.7 times their FF delay at
# SS, against 2.05 times for the RVT cells.
set hold_cells {}
foreach size {1 2 3 4} {
    foreach flavor {R L SL} {
        lappend hold_cells HB${size}xp67_ASAP7_75t_$flavor
    }
}
unset_dont_use [get_lib_cells $hold_cells]
puts "delay cells: [llength $hold_cells] freed for hold repair"
