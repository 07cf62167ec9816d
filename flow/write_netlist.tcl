# Netlist for the equivalence check

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Take off the ports that the reference leaves out; their nets stay
foreach port $::env(DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[regexp "^$port\(\\\[\[0-9\]+\\\]\)?\$" [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}

# Leave out the cells that have no function: taps, end caps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT) without [llength $physical] physical cells and the ports $::env(DROP_PORTS)"
